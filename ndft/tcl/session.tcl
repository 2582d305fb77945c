namespace eval ndft {
  variable master_info [dict create]
  variable session [dict create]
}

# master classes from the Liberty timing arcs: ff, latch, clock_gate, buffer, inverter, comb,
# macro, or none for a master without a Liberty cell
proc ndft::master_info {master} {
  variable master_info
  set name [$master getName]
  if {[dict exists $master_info $name]} {
    return [dict get $master_info $name]
  }
  set info [dict create kind none clock_pin ""]
  set cell [sta::find_liberty_cell $name]
  if {[$master isBlock]} {
    dict set info kind macro
  } elseif {$cell ne "NULL"} {
    set check_clocks {}
    set combinational {}
    dict set info kind comb
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set from [[$arc_set from] name]
      switch -- $role {
        "Reg Clk to Q" {
          dict set info kind ff
          dict set info clock_pin $from
        }
        "Latch En to Q" {
          if {[dict get $info kind] ne "ff"} {
            dict set info kind latch
            dict set info clock_pin $from
          }
        }
        setup - hold {
          lappend check_clocks $from
        }
        combinational {
          lappend combinational $from
        }
      }
    }
    # a clock gate times its enable against the pin that also drives its output
    if {[dict get $info kind] eq "comb"} {
      foreach pin $check_clocks {
        if {$pin in $combinational} {
          dict set info kind clock_gate
          dict set info clock_pin $pin
          break
        }
      }
    }
    if {[dict get $info kind] eq "comb"} {
      if {[$cell is_buffer]} {
        dict set info kind buffer
      } elseif {[$cell is_inverter]} {
        dict set info kind inverter
      }
    }
  }
  dict set master_info $name $info
  return $info
}

proc ndft::is_sequential {kind} {
  return [expr {$kind in {ff latch clock_gate}}]
}

proc ndft::signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc ndft::sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL"} {
    fail 111 "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc ndft::port_pin {port} {
  set pin [sta::find_pin $port]
  if {$pin eq "NULL"} {
    fail 107 "port $port is missing from the design"
  }
  return $pin
}

# case values held on a pin, in the form set_case_analysis takes
proc ndft::saved_case {pin} {
  switch -- [sta::pin_case_logic_value $pin] {
    0 { return 0 }
    1 { return 1 }
    ^ { return rising }
    v { return falling }
  }
  return ""
}

proc ndft::touch_case {pin value} {
  variable session
  if {![dict exists $session saved $pin]} {
    dict set session saved $pin [saved_case $pin]
  }
  if {[saved_case $pin] ne ""} {
    unset_case_analysis $pin
  }
  if {$value ne ""} {
    set_case_analysis $value $pin
  }
}

# the load pins of a held port, followed through buffers and inverters; returns pairs of
# iterm and value, and an empty value for pins that must stay free
proc ndft::held_loads {port value} {
  set gate_pin [constraint set_clock_gate_test_pin]
  set loads {}
  set net [[[block] findBTerm $port] getNet]
  set pending [list $net $value]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net value]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [dict get [master_info [$inst getMaster]] kind]
      set pin [[$iterm getMTerm] getName]
      if {$kind in {buffer inverter}} {
        lappend loads $iterm ""
        set next_value [expr {$kind eq "inverter" ? 1 - $value : $value}]
        foreach output [signal_iterms $inst] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet] $next_value
          }
        }
      } elseif {$kind eq "clock_gate" && $pin eq $gate_pin} {
        lappend loads $iterm ""
      } else {
        lappend loads $iterm $value
      }
    }
  }
  return $loads
}

# stage place times with an ideal test clock, cts and route with the built tree
proc ndft::shift_session_begin {stage} {
  variable session
  if {[dict size $session] > 0} {
    fail 111 "a shift timing session is already open"
  }
  if {$stage ni {place cts route}} {
    fail 105 "stage '$stage' is not one of place, cts and route"
  }
  foreach command {set_test_clock set_shift_period set_scan_ports} {
    if {![has_constraint $command]} {
      fail 105 "$command is missing from the constraints"
    }
  }
  set port [dict get [constraint set_test_clock] port]
  set period [constraint set_shift_period]
  set waveform [dict get [constraint set_test_clock] waveform]
  port_pin $port
  set session [dict create stage $stage saved [dict create] created 0 propagated "" groups ""]

  try {
    # a clock that the block's SDC already puts on the port serves as the test clock
    set clock ""
    foreach existing [all_clocks] {
      foreach source [get_property $existing sources] {
        if {[get_full_name $source] eq $port} {
          set clock $existing
        }
      }
    }
    if {$clock eq ""} {
      set name $port
      if {[get_clocks -quiet $name] ne ""} {
        set name ndft_$port
      }
      # the constraints give ns, and timer commands take the Liberty time unit (ps on ASAP7)
      set scale [expr {round([sta::time_sta_ui 1e-9] * 1e3) / 1e3}]
      create_clock -name $name -period [expr {$period * $scale}] \
        -waveform [lmap edge $waveform {expr {$edge * $scale}}] [get_ports $port]
      set clock [get_clocks $name]
      dict set session created 1
    }
    dict set session clock [get_name $clock]
    if {$stage ne "place" && ![$clock is_propagated]} {
      set_propagated_clock $clock
      dict set session propagated $clock
    }

    hold_test_ports 1
    dict for {port value} [constraint set_test_setup] {
      touch_case [port_pin $port] $value
    }
    sta::find_timing
  } on error {message options} {
    shift_session_end
    return -options $options $message
  }
}

# scan enable and test mode at their shift values, or at the opposite ones for functional mode,
# held on their loads with the ports themselves left free
proc ndft::hold_test_ports {shift} {
  set held [list [dict get [constraint set_scan_ports] scan_enable] $shift]
  if {[has_constraint set_test_mode]} {
    set mode [constraint set_test_mode]
    set value [dict get $mode value]
    lappend held [dict get $mode port] [expr {$shift ? $value : 1 - $value}]
  }
  foreach {port value} $held {
    touch_case [port_pin $port] ""
    foreach {iterm load_value} [held_loads $port $value] {
      touch_case [sta_pin $iterm] $load_value
    }
  }
}

# functional mode, for the setup slack of the chained elements' outputs
proc ndft::functional_session_begin {} {
  variable session
  if {[dict size $session] > 0} {
    fail 111 "a timing session is already open"
  }
  set session [dict create stage functional saved [dict create] created 0 propagated "" groups ""]

  try {
    hold_test_ports 0

    # the test clock stops at its multiplexers in functional mode, but a shift-mode SDC still times
    # the scan ports against it, so it is made asynchronous to the other clocks for the session
    set port [dict get [constraint set_test_clock] port]
    foreach existing [all_clocks] {
      foreach source [get_property $existing sources] {
        if {[get_full_name $source] eq $port && [llength [all_clocks]] > 1
            && [dict get $session groups] eq ""} {
          set_clock_groups -asynchronous -name ndft_functional -group $existing
          dict set session groups ndft_functional
        }
      }
    }
    sta::find_timing
  } on error {message options} {
    shift_session_end
    return -options $options $message
  }
}

# ends either session
proc ndft::shift_session_end {} {
  variable session
  if {[dict size $session] == 0} {
    return
  }
  if {[dict get $session groups] ne ""} {
    unset_clock_groups -asynchronous -name [dict get $session groups]
  }
  dict for {pin value} [dict get $session saved] {
    if {[saved_case $pin] ne ""} {
      unset_case_analysis $pin
    }
    if {$value ne ""} {
      set_case_analysis $value $pin
    }
  }
  if {[dict get $session propagated] ne ""} {
    unset_propagated_clock [dict get $session propagated]
  }
  if {[dict get $session created]} {
    delete_clock [get_clocks [dict get $session clock]]
  }
  set session [dict create]
}

proc ndft::with_shift_session {stage body} {
  shift_session_begin $stage
  try {
    uplevel 1 $body
  } finally {
    shift_session_end
  }
}

proc ndft::with_functional_session {body} {
  functional_session_begin
  try {
    uplevel 1 $body
  } finally {
    shift_session_end
  }
}

# late arrival of each transition at a pin from the test clock, per scene, in ns after the
# clock edge that causes it; an ideal clock arrives at 0, and a pin that the test clock
# does not reach gives an empty dict
proc ndft::clock_arrival {pin} {
  variable session
  set clock [dict get $session clock]
  set arrival [dict create]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return $arrival
  }
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      # the tag is the only place that names a path's scene, as in "12 slow ^max clk ^ (clock prop) ..."
      if {![regexp {^\S+ (\S+) [\^v]max (\S+) [\^v] \(clock (\w+)\)} $tag -> scene path_clock propagation]} {
        if {[string first "(clock " $tag] >= 0} {
          $paths finish
          fail 111 "cannot read the clock path tag '$tag'"
        }
        continue
      }
      if {$path_clock ne $clock} {
        continue
      }
      if {$propagation eq "ideal"} {
        set value 0.0
      } else {
        set value [expr {round([$path arrival] * 1e15) / 1e6}]
      }
      if {![dict exists $arrival $scene $transition]
          || $value > [dict get $arrival $scene $transition]} {
        dict set arrival $scene $transition $value
      }
    }
    $paths finish
  }
  return $arrival
}

proc ndft::logic_value {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return $value
  }
  return X
}

namespace eval ndft {
  variable hold_prefix ndft_hold_
  variable pass_limit 3
  variable scan_pins [dict create]
  # functional endpoints are written up to this far above the margin (ns)
  variable functional_window 0.05
}

# storage pins of a latch master from its Liberty arcs: enable, data and output
proc ndft::latch_pins {master} {
  set pins [dict create]
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "NULL"} {
    return $pins
  }
  foreach arc_set [$cell timing_arc_sets] {
    switch -- [$arc_set role] {
      "Latch En to Q" {
        dict set pins enable [[$arc_set from] name]
        dict set pins output [[$arc_set to] name]
      }
      "Latch D to Q" {
        dict set pins data [[$arc_set from] name]
      }
    }
  }
  return $pins
}

# the clock-pin transition that makes a flop sample, rise or fall
proc ndft::active_transition {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL"} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Clk to Q"} {
        return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
  }
  return rise
}

proc ndft::scan_pins_of {master_name} {
  variable scan_pins
  if {![dict exists $scan_pins $master_name]} {
    dict set scan_pins $master_name {}
    dict for {pattern pins} [constraint set_scan_cell] {
      if {[llength [match_names $pattern [list $master_name]]] > 0} {
        dict set scan_pins $master_name $pins
        break
      }
    }
  }
  return [dict get $scan_pins $master_name]
}

# the driver of a net as {inst pin} or {port}, or empty
proc ndft::net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list [$bterm getName]]
    }
  }
  return {}
}

proc ndft::buffer_output {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walks back from a net through buffers to the element that launches onto it; each buffer is
# returned as {inst master input output input_net output_net loads}
proc ndft::launch_of {net} {
  set through {}
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {[llength $driver] != 2} {
      return [list $driver $through]
    }
    set inst [[block] findInst [lindex $driver 0]]
    if {[dict get [master_info [$inst getMaster]] kind] ne "buffer"} {
      return [list $driver $through]
    }
    set input ""
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    lappend through [list [$inst getName] [[$inst getMaster] getName] [[$input getMTerm] getName] [lindex $driver 1] \
      [net_name $input] [$net getName] $loads]
    set net [$input getNet]
  }
  return [list {} $through]
}

# the chained elements in shift mode: every scan cell whose scan input is not held constant, and
# every latch whose output reaches such a scan input through buffers; needs an open shift session
proc ndft::chained_elements {} {
  set block [block]
  set elements {}
  set scan_nets [dict create]
  foreach inst [by_name [$block getInsts]] {
    set master [$inst getMaster]
    set pins [scan_pins_of [$master getName]]
    if {[dict size $pins] == 0 || [dict get [master_info $master] kind] ne "ff"} {
      continue
    }
    set input [$inst findITerm [dict get $pins scan_in]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [logic_value [sta_pin $input]] ne "X"} {
      continue
    }
    dict set scan_nets [[$input getNet] getName] [list [$inst getName] [dict get $pins scan_in]]
    lappend elements [dict create inst $inst kind flop input [dict get $pins scan_in] \
      output [dict get $pins output] clock [dict get [master_info $master] clock_pin]]
  }

  foreach inst [by_name [$block getInsts]] {
    set master [$inst getMaster]
    if {[dict get [master_info $master] kind] ne "latch"} {
      continue
    }
    set pins [latch_pins $master]
    if {![dict exists $pins output] || ![dict exists $pins data]} {
      continue
    }
    set feeds ""
    set net [[$inst findITerm [dict get $pins output]] getNet]
    set pending [list $net]
    while {[llength $pending] > 0 && $feeds eq ""} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      if {[dict exists $scan_nets [$net getName]]} {
        set feeds [join [dict get $scan_nets [$net getName]] /]
        break
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict get [master_info [$load getMaster]] kind] eq "buffer"} {
          lappend pending [[buffer_output $load] getNet]
        }
      }
    }
    if {$feeds ne ""} {
      lappend elements [dict create inst $inst kind latch input [dict get $pins data] \
        output [dict get $pins output] clock [dict get $pins enable] feeds $feeds]
    }
  }
  return $elements
}

# arrival times at a pin from the test clock, per scene and transition, in ns; side min keeps
# the earliest path of each, max the latest
proc ndft::test_clock_arrivals {pin side} {
  variable session
  set clock [dict get $session clock]
  set found [dict create]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return $found
  }
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) [\^v]} [$path tag] -> scene path_clock]} {
        continue
      }
      if {$path_clock ne $clock} {
        continue
      }
      set value [expr {[$path arrival] * 1e9}]
      if {![dict exists $found $scene $transition]
          || ($side eq "min" && $value < [dict get $found $scene $transition])
          || ($side eq "max" && $value > [dict get $found $scene $transition])} {
        dict set found $scene $transition $value
      }
    }
    $paths finish
  }
  return $found
}

# the pins of the latest clock path to a clock pin's transition, from the clock source on
proc ndft::clock_path_pins {pin transition} {
  variable session
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set pins {}
  set latest ""
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ [\^v]max (\S+) [\^v] \(clock} [$path tag] -> path_clock]
        && $path_clock eq [dict get $session clock] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
      set pins [lreverse [lmap item [$path pins] {get_full_name $item}]]
    }
  }
  $paths finish
  return $pins
}

# worst path end of each pin at each scene as {scene {pin {slack arrival required from}}}, in ns
proc ndft::path_ends_by_pin {pins side} {
  set found [dict create]
  if {[llength $pins] == 0} {
    return $found
  }
  foreach scene [sta::scenes] {
    set ends [find_timing_paths -to $pins -path_delay $side -scenes $scene \
      -group_path_count [expr {10 * [llength $pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    # path ends lapse at the next timing update, so every figure is read here
    foreach path_end $ends {
      set start [[$path_end path] start_path]
      set from [expr {$start eq "NULL" ? "" : [get_full_name [$start pin]]}]
      set record [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9}] \
        [expr {[$path_end data_required_time] * 1e9}] $from]
      set pin [$path_end pin]
      if {![dict exists $found $scene $pin] || [lindex $record 0] < [lindex [dict get $found $scene $pin] 0]} {
        dict set found $scene $pin $record
      }
    }
  }
  return $found
}

# worst functional setup slack at the slow scene of the declared output of every scan flop and
# latch, in ns by instance name, with an empty value where no constrained path starts
proc ndft::functional_setup_slacks {} {
  set scene [expr {"slow" in [sta::scenes] ? "slow" : [lindex [sta::scenes] 0]}]
  set slacks [dict create]
  with_functional_session {
    sta::find_requireds
    foreach inst [by_name [[block] getInsts]] {
      set master [$inst getMaster]
      set kind [dict get [master_info $master] kind]
      set pins [scan_pins_of [$master getName]]
      if {$kind eq "ff" && [dict size $pins] > 0} {
        set output [$inst findITerm [dict get $pins output]]
      } elseif {$kind eq "latch" && [dict exists [latch_pins $master] output]} {
        set output [$inst findITerm [dict get [latch_pins $master] output]]
      } else {
        continue
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set worst ""
      set vertex [lindex [sta::Pin_vertices [sta_pin $output]] 0]
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) } [$path tag] -> path_scene] || $path_scene ne $scene} {
            continue
          }
          set slack [$path slack]
          if {abs($slack) < 1e10 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        $paths finish
      }
      dict set slacks [$inst getName] [expr {$worst eq "" ? "" : $worst * 1e9}]
    }
  }
  return $slacks
}

proc ndft::terminal_json {terminal} {
  switch -- [llength $terminal] {
    1 { return [json::write object port [json_string [lindex $terminal 0]]] }
    2 { return [json::write object inst [json_string [lindex $terminal 0]] pin [json_string [lindex $terminal 1]]] }
  }
  return null
}

proc ndft::through_json {buffer} {
  lassign $buffer inst master input output input_net output_net loads
  return [json::write object inst [json_string $inst] master [json_string $master] \
    input [json_string $input] output [json_string $output] \
    input_net [json_string_or_null $input_net] output_net [json_string $output_net] loads $loads]
}

# late less early arrival of each transition at a clock network pin, per scene: the pessimism
# that the timer removes where two clock paths share the pin
proc ndft::pin_pessimism {pin_name rename} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return [json::write object]
  }
  set early [test_clock_arrivals $pin min]
  set late [test_clock_arrivals $pin max]
  set scenes [dict create]
  dict for {scene transitions} $late {
    set values {}
    dict for {transition time} $transitions {
      if {[dict exists $early $scene $transition]} {
        lappend values $transition [json_number [expr {$time - [dict get $early $scene $transition]}]]
      }
    }
    dict set scenes $scene [json::write object {*}$values]
  }
  return [json_scenes $scenes $rename]
}

# the clock transition that closes a latch, which its hold check refers to
proc ndft::latch_closing_transition {master} {
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL"} {
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "hold"} {
        return [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      }
    }
  }
  return rise
}

proc ndft::json_number {value} {
  return [format %.6f $value]
}

# per-scene figures as a JSON object; scene names can be renamed, as in a session of one corner
proc ndft::json_scenes {values rename} {
  set pairs {}
  dict for {scene value} $values {
    if {[dict exists $rename $scene]} {
      set scene [dict get $rename $scene]
    }
    lappend pairs $scene $value
  }
  return [json::write object {*}$pairs]
}

# shift timing of every chained element; the session must be open. Given the functional setup
# slacks by instance, each element also gets its own, or null. Given a variable name, the
# chained inputs go there as a dict keyed by instance/pin
proc ndft::shift_timing_json {stage {corner ""} {functional ""} {inputs_var ""}} {
  variable hold_prefix
  set block [block]
  set rename [dict create]
  set scenes [sta::scenes]
  if {$corner ne ""} {
    if {[llength $scenes] != 1} {
      fail 111 "a corner name is given for a session with the scenes $scenes"
    }
    dict set rename [lindex $scenes 0] $corner
    set scenes [list $corner]
  }

  set elements [chained_elements]
  set inputs {}
  foreach element $elements {
    lappend inputs [sta_pin [[dict get $element inst] findITerm [dict get $element input]]]
  }
  if {$inputs_var ne ""} {
    upvar 1 $inputs_var chained
    set chained [dict create]
    foreach element $elements {
      dict set chained "[[dict get $element inst] getName]/[dict get $element input]" 1
    }
  }
  set hold [path_ends_by_pin $inputs min]
  set setup [path_ends_by_pin $inputs max]

  set records {}
  set pessimism [dict create]
  foreach element $elements pin $inputs {
    set inst [dict get $element inst]
    set master [$inst getMaster]
    set input [$inst findITerm [dict get $element input]]
    set output [$inst findITerm [dict get $element output]]
    lassign [launch_of [$input getNet]] launch through
    set driver [net_driver [$input getNet]]

    set checks {}
    foreach {name table} [list hold $hold setup $setup] {
      set values [dict create]
      foreach scene [sta::scenes] {
        if {[dict exists $table $scene $pin]} {
          lassign [dict get $table $scene $pin] slack arrival required from
          dict set values $scene [json::write object slack [json_number $slack] \
            arrival [json_number $arrival] required [json_number $required] from [json_string $from]]
        }
      }
      lappend checks $name [json_scenes $values $rename]
    }

    # launch: earliest arrival at the scan output; clock: arrivals of the sampling transition
    set launch_times [dict create]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      dict for {scene transitions} [test_clock_arrivals [sta_pin $output] min] {
        dict set launch_times $scene [json_number [tcl::mathfunc::min {*}[dict values $transitions]]]
      }
    }
    set clock_times [dict create]
    if {[dict get $element kind] eq "flop"} {
      set transition [active_transition $master]
    } else {
      set transition [latch_closing_transition $master]
    }
    set clock_pin [sta_pin [$inst findITerm [dict get $element clock]]]
    set clock_path [clock_path_pins $clock_pin $transition]
    foreach path_pin $clock_path {
      if {![dict exists $pessimism $path_pin]} {
        dict set pessimism $path_pin [pin_pessimism $path_pin $rename]
      }
    }
    if {[dict get $element kind] eq "flop"} {
      set early [test_clock_arrivals $clock_pin min]
      set late [test_clock_arrivals $clock_pin max]
      foreach scene [sta::scenes] {
        if {[dict exists $early $scene $transition] && [dict exists $late $scene $transition]} {
          dict set clock_times $scene [json::write object \
            early [json_number [dict get $early $scene $transition]] \
            late [json_number [dict get $late $scene $transition]]]
        }
      }
    }

    set extra {}
    if {$functional ne ""} {
      set slack null
      if {[dict exists $functional [$inst getName]] && [dict get $functional [$inst getName]] ne ""} {
        set slack [json_number [dict get $functional [$inst getName]]]
      }
      lappend extra functional_setup_slack $slack
    }

    set load [expr {[sta::capacitance_ui_sta [get_property [sta::Pin_liberty_port $pin] capacitance]] * 1e15}]
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e9}]
    lassign [$inst getLocation] x y
    lappend records [json::write object \
      name [json_string [$inst getName]] \
      master [json_string [$master getName]] \
      kind [json_string [dict get $element kind]] \
      location [json::write array $x $y] \
      orientation [json_string [$inst getOrient]] \
      width [$master getWidth] \
      height [$master getHeight] \
      input [json_string [dict get $element input]] \
      input_net [json_string [net_name $input]] \
      output [json_string [dict get $element output]] \
      output_net [json_string_or_null [expr {$output eq "NULL" ? "" : [net_name $output]}]] \
      feeds [json_string_or_null [expr {[dict exists $element feeds] ? [dict get $element feeds] : ""}]] \
      driver [terminal_json $driver] \
      launch [terminal_json $launch] \
      through [json::write array {*}[lmap buffer $through {through_json $buffer}]] \
      load_ff [json_number $load] \
      slew [json_number $slew] \
      launch_time [json_scenes $launch_times $rename] \
      clock [json_scenes $clock_times $rename] \
      transition [json_string $transition] \
      clock_path [json::write array {*}[lmap item $clock_path {json_string $item}]] \
      {*}$checks {*}$extra]
  }

  # delay cells allowed, with their sizes
  set allowed {}
  if {[has_constraint set_hold_cells]} {
    set names {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        lappend names [$master getName]
      }
    }
    foreach pattern [constraint set_hold_cells] {
      foreach name [match_names $pattern $names] {
        set master [[ord::get_db] findMaster $name]
        if {[sta::find_liberty_cell $name] ne "NULL"} {
          dict set allowed $name [json::write object width [$master getWidth] height [$master getHeight]]
        }
      }
    }
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[regexp "^${hold_prefix}(\\d+)\$" [$inst getName] -> index]} {
      lappend used $index
    }
  }
  set next_index [expr {[llength $used] ? [tcl::mathfunc::max {*}$used] + 1 : 0}]

  return [json::write object \
    format [json_string ndft-shift-timing] \
    version 1 \
    design [json_string [$block getName]] \
    stage [json_string $stage] \
    input [json_string [fingerprint]] \
    dbu_per_micron [$block getDbUnitsPerMicron] \
    scenes [json::write array {*}[lmap scene $scenes {json_string $scene}]] \
    liberty [json::write array {*}[lmap path [liberty_files] {json_string $path}]] \
    core [json_box [$block getCoreArea]] \
    shift_period [json_number [constraint set_shift_period]] \
    hold_margin [json_number [constraint set_hold_margin 0.0]] \
    hold_cells [json::write object {*}$allowed] \
    clock_pessimism [json::write object {*}$pessimism] \
    next_hold_index $next_index \
    elements [json::write array {*}$records]]
}

# functional endpoints near the hold margin, with the functional session open. The setup slack of
# every endpoint also goes into functional_setup, because the other corner's session can list an
# endpoint that this one leaves out, and the choice needs its setup slack at both corners
proc ndft::functional_hold_json {margin chained rename} {
  variable functional_window
  set block [block]
  set limit [expr {10 * [llength [$block getInsts]]}]
  set window [expr {$margin + $functional_window}]

  # worst hold check of each input pin, less ports, chained inputs, own cells and dont-touch instances
  set hold [dict create]
  set names [dict create]
  set skipped [dict create]
  foreach scene [sta::scenes] {
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count $limit \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      if {![$path_end is_check] || ![string match *hold [$path_end check_role]]} {
        continue
      }
      set pin [$path_end pin]
      if {[dict exists $skipped $pin]} {
        continue
      }
      if {![dict exists $names $pin]} {
        set iterm [expr {[$pin is_top_level_port] ? "NULL" : [sta::sta_to_db_pin $pin]}]
        if {$iterm eq "NULL"} {
          dict set skipped $pin 1
          continue
        }
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $chained $name] || [string match ndft_* [$inst getName]] || [$inst isDoNotTouch]} {
          dict set skipped $pin 1
          continue
        }
        dict set names $pin $name
      }
      set start [[$path_end path] start_path]
      set from [expr {$start eq "NULL" ? "" : [get_full_name [$start pin]]}]
      set record [list [expr {[$path_end slack] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9}] \
        [expr {[$path_end data_required_time] * 1e9}] $from]
      if {![dict exists $hold $scene $pin] || [lindex $record 0] < [lindex [dict get $hold $scene $pin] 0]} {
        dict set hold $scene $pin $record
      }
    }
  }
  set pins [dict keys $names]
  set setup [path_ends_by_pin $pins max]

  # setup slack of every endpoint, by scene
  set slacks [dict create]
  foreach scene [sta::scenes] {
    set values {}
    foreach pin $pins {
      set slack null
      if {[dict exists $setup $scene $pin]} {
        set slack [json_number [lindex [dict get $setup $scene $pin] 0]]
      }
      lappend values [dict get $names $pin] $slack
    }
    dict set slacks $scene [json::write object {*}$values]
  }

  # records of the endpoints within the window at any scene
  set records {}
  set ordered [lsort -index 0 [lmap pin $pins {list [dict get $names $pin] $pin}]]
  foreach pin [lmap pair $ordered {lindex $pair 1}] {
    set near 0
    foreach scene [sta::scenes] {
      if {[dict exists $hold $scene $pin] && [lindex [dict get $hold $scene $pin] 0] < $window} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    set checks {}
    foreach {check table} [list hold $hold setup $setup] {
      set values [dict create]
      foreach scene [sta::scenes] {
        if {[dict exists $table $scene $pin]} {
          lassign [dict get $table $scene $pin] slack arrival required from
          dict set values $scene [json::write object slack [json_number $slack] \
            arrival [json_number $arrival] required [json_number $required] from [json_string $from]]
        }
      }
      lappend checks $check [json_scenes $values $rename]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set port [sta::Pin_liberty_port $pin]
    set load [expr {$port eq "NULL" ? 0.0
      : [sta::capacitance_ui_sta [get_property $port capacitance]] * 1e15}]
    set slew [expr {[sta::time_ui_sta [get_property $pin slew_max]] * 1e9}]
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    lappend records [json::write object \
      name [json_string [$inst getName]] \
      master [json_string [$master getName]] \
      kind [json_string functional] \
      location [json::write array $x $y] \
      orientation [json_string [$inst getOrient]] \
      width [$master getWidth] \
      height [$master getHeight] \
      input [json_string [[$iterm getMTerm] getName]] \
      input_net [json_string [net_name $iterm]] \
      load_ff [json_number $load] \
      slew [json_number $slew] \
      {*}$checks \
      pin_location [json::write array [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [list functional_hold_margin [json_number $margin] \
    functional_endpoints [json::write array {*}$records] \
    functional_setup [json_scenes $slacks $rename]]
}

# a JSON object with further members after its own
proc ndft::json_extend {object pairs} {
  set addition [json::write object {*}$pairs]
  return "[string range [string trimright $object] 0 end-1],[string range [string trimleft $addition] 1 end]"
}

# with a functional hold margin, functional mode is timed after shift mode and its endpoints added
proc ndft::write_shift_timing {path stage {corner ""} {functional ""} {hold_margin ""}} {
  with_shift_session $stage {
    set text [shift_timing_json $stage $corner $functional chained]
  }
  if {$hold_margin ne ""} {
    set rename [expr {$corner eq "" ? {} : [list [lindex [sta::scenes] 0] $corner]}]
    with_functional_session {
      set text [json_extend $text [functional_hold_json $hold_margin $chained $rename]]
    }
  }
  write_file $path "$text\n"
  return $path
}

# the engine's modules are run as 'python -m ndft.MODULE STEP ...'; its error line is passed on
proc ndft::run_engine {module args} {
  variable python
  if {[catch {exec $python -m ndft.$module {*}$args 2>@1} output]} {
    set lines [split [string trim $output] \n]
    set error_line [lsearch -inline -regexp $lines {^ndft: error NDFT-\d+: }]
    if {$error_line ne ""} {
      regexp {^ndft: error NDFT-(\d+): (.*)$} $error_line -> code message
      fail $code $message
    }
    fail 111 "ndft.$module $args failed: [lindex $lines end]"
  }
  if {$output ne ""} {
    puts $output
  }
}

proc ndft::pass_options {command arguments keys flags required} {
  variable scan_pins
  set options [parse_options $command $arguments $keys $flags]
  foreach name $required {
    if {![dict exists $options $name]} {
      fail 105 "$command: -$name is required"
    }
  }
  reset_constraints
  read_constraints [dict get $options constraints]
  check_constraints
  set scan_pins [dict create]
  file mkdir [dict get $options out_dir]
  return $options
}

proc ndft::clear_outputs {out_dir patterns} {
  foreach pattern $patterns {
    foreach path [glob -nocomplain -directory $out_dir $pattern] {
      file delete -force $path
    }
  }
}

# a list written by the engine, checked against the design it was made for
proc ndft::engine_edits {path fingerprint} {
  lassign [read_change_list $path] header edits
  if {![dict exists $header input] || [dict get $header input] ne $fingerprint} {
    fail 111 "[file tail $path] was made for another input than $fingerprint"
  }
  return $edits
}

proc ndft::edit_lines {edits} {
  return [lmap edit $edits {list ndft::cl::[lindex $edit 1] {*}[lrange $edit 2 end]}]
}

proc ndft::timing_estimate {} {
  if {[catch {estimate_parasitics -placement} message]} {
    fail 111 "parasitics cannot be estimated from placement: $message"
  }
}

proc ndft::reorder {args} {
  set options [pass_options reorder $args {constraints scandef out_dir} {} {constraints scandef out_dir}]
  set out_dir [dict get $options out_dir]
  set scandef [dict get $options scandef]
  read_text $scandef 109 SCANDEF
  clear_outputs $out_dir {view.json timing_*.json edits.tcl changes.tcl scan.def scan.stil report.* plan.json}
  set started [clock milliseconds]

  timing_estimate
  set view [write_scan_view [file join $out_dir view.json] -stage cts]
  set before [write_shift_timing [file join $out_dir timing_before.json] cts "" [functional_setup_slacks]]
  set fingerprint [fingerprint]
  run_engine reorder plan --view $view --timing $before --scandef $scandef --out-dir $out_dir
  set edits [engine_edits [file join $out_dir edits.tcl] $fingerprint]

  # scan inputs move between existing nets; only a scan-out buffer of the tool that follows a new last
  # flop is legalized, with every other instance locked
  set lines [change_list_header "reorder -constraints [dict get $options constraints] -scandef $scandef" $fingerprint]
  lappend lines {*}[edit_lines $edits]
  set legalize [expr {[lsearch -index 1 $edits place] >= 0}]
  atomically {
    lappend lines {*}[apply_edits $edits edits.tcl $legalize]
    timing_estimate
    set after [write_shift_timing [file join $out_dir timing_after.json] cts]
    run_engine reorder measured --out-dir $out_dir --timing $after \
      --seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    write_file [file join $out_dir changes.tcl] "[join $lines \n]\n"
  }
  return [file join $out_dir changes.tcl]
}

proc ndft::require_hold_cells {command} {
  set command [string map {_ -} $command]
  if {![has_constraint set_hold_cells]} {
    fail 105 "$command needs ndft::set_hold_cells in the constraints"
  }
}

proc ndft::passes_option {options name} {
  variable pass_limit
  set count $pass_limit
  if {[dict exists $options $name]} {
    set count [dict get $options $name]
    if {![string is entier -strict $count] || $count < 1 || $count > $pass_limit} {
      fail 105 "-$name must be between 1 and $pass_limit"
    }
  }
  return $count
}

# after clock-tree synthesis: time, choose delay cells, insert, legalize with earlier cells locked, repeat
proc ndft::fix_hold {args} {
  set options [pass_options fix_hold $args {constraints out_dir passes} {} {constraints out_dir}]
  require_hold_cells fix_hold
  set out_dir [dict get $options out_dir]
  set passes [passes_option $options passes]
  clear_outputs $out_dir {timing_*.json edits_*.tcl choice_*.json changes.tcl report.*}
  set fingerprint [fingerprint]
  set lines [change_list_header "fix-hold -constraints [dict get $options constraints]" $fingerprint]
  set records {}

  atomically {
    for {set pass 1} {$pass <= $passes} {incr pass} {
      set started [clock milliseconds]
      timing_estimate
      set timing [write_shift_timing [file join $out_dir timing_$pass.json] cts]
      set edits_path [file join $out_dir edits_$pass.tcl]
      run_engine holdfix choose --timing $timing --pass $pass --out-dir $out_dir
      set edits [engine_edits $edits_path [fingerprint]]
      set placed {}
      if {[llength $edits] > 0} {
        set placed [apply_edits $edits [file tail $edits_path] 1]
        lappend lines {*}[edit_lines $edits] {*}$placed
      }
      lappend records [list $pass [llength $edits] [expr {([clock milliseconds] - $started) / 1000.0}]]
      if {[llength $edits] == 0} {
        break
      }
    }
    timing_estimate
    set final [write_shift_timing [file join $out_dir timing_final.json] cts]
    run_engine holdfix report --out-dir $out_dir --final $final --steps [join [lmap record $records {join $record :}] ,]
    write_file [file join $out_dir changes.tcl] "[join $lines \n]\n"
  }
  return [file join $out_dir changes.tcl]
}

# a script run by openroad in a process of its own; its error line is passed on
proc ndft::run_session {script lines what} {
  write_file $script "[join $lines \n]\n"
  set openroad [auto_execok openroad]
  if {[info exists ::env(NDFT_OPENROAD)] && $::env(NDFT_OPENROAD) ne ""} {
    set openroad $::env(NDFT_OPENROAD)
  }
  if {$openroad eq ""} {
    fail 111 "openroad is not on PATH for the $what"
  }
  if {[catch {exec {*}$openroad -no_init -no_splash -exit $script 2>@1} output]} {
    set lines [split [string trim $output] \n]
    set error_line [lsearch -inline -regexp $lines {^ndft: error NDFT-\d+: }]
    if {$error_line ne ""} {
      regexp {^ndft: error NDFT-(\d+): (.*)$} $error_line -> code message
      fail $code "$what: $message"
    }
    fail 111 "the $what failed: [lindex $lines end]"
  }
  file delete $script
}

# a corner's shift timing in an openroad process of its own, from the database on disk and that
# corner's parasitics, so that no other corner's Liberty is loaded
proc ndft::corner_timing {corner database libraries sdc spef constraints path {functional_margin ""}} {
  variable tcl_dir
  set script [file join [file dirname $path] "corner_$corner.tcl"]
  set lines [list "source [list [file join $tcl_dir ndft.tcl]]" "ndft::cli \{"]
  foreach library $libraries {
    lappend lines "  read_liberty [list $library]"
  }
  lappend lines "  read_db [list $database]"
  if {$sdc ne ""} {
    lappend lines "  set ::clock_tree_built 1" "  read_sdc [list $sdc]"
  }
  lappend lines "  set_timing_derate -early 0.95" "  set_timing_derate -late 1.05"
  lappend lines "  read_spef [list $spef]" \
    "  ndft::read_constraints [list $constraints]" \
    "  ndft::check_constraints" \
    "  ndft::write_shift_timing [list $path] route $corner {} [list $functional_margin]" "\}" "exit 0"
  run_session $script $lines "$corner corner's timing session"
  if {![file exists $path]} {
    fail 111 "the $corner corner's timing session wrote no [file tail $path]"
  }
}

proc ndft::core_spacers {} {
  set fillers {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers $inst
    }
  }
  return $fillers
}

# filler cells give way to the new cells and come back around them; the list records every
# filler that changed, and nets whose pins moved lose their wires for the router
proc ndft::eco_place {edits source} {
  set block [block]
  set fillers [core_spacers]
  set filler_masters [lsort -unique [lmap inst $fillers {[$inst getMaster] getName}]]
  set before [dict create]
  set powered [dict create]
  foreach inst $fillers {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[placement_of $inst]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set powered [$inst getName] 1
      }
    }
  }

  set lines {}
  if {[llength $fillers] > 0} {
    remove_fillers
  }
  set placed [apply_edits $edits $source 1]
  # fillers keep the flow's names, which follow their sites, so that only those near the new cells change
  if {[llength $filler_masters] > 0} {
    filler_placement $filler_masters
  }

  set after [dict create]
  foreach inst [core_spacers] {
    dict set after [$inst getName] [list [[$inst getMaster] getName] {*}[placement_of $inst]]
  }
  dict for {name record} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $record} {
      lappend lines [list ndft::cl::remove_inst $name]
    }
  }
  lappend lines {*}[edit_lines $edits] {*}$placed

  # new fillers take their supplies as add_inst gives them on replay, and the others as they had them
  dict for {name record} $after {
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne $record}]
    set inst [$block findInst $name]
    if {$changed || [dict exists $powered $name]} {
      foreach rule [$block getGlobalConnects] {
        $rule connect $inst 0
      }
    }
    if {$changed} {
      lassign $record master x y orient
      lappend lines [list ndft::cl::add_inst $name $master $x $y $orient]
      if {[$inst getPlacementStatus] ne "PLACED"} {
        lappend lines [place_line $inst]
      }
    }
  }

  # nets of every pin that was connected or whose instance moved
  set touched [dict create]
  foreach edit $edits {
    if {[lindex $edit 1] eq "connect"} {
      dict set touched [lindex $edit 4] 1
    }
  }
  foreach line $placed {
    set inst [$block findInst [lindex $line 1]]
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  return [list $lines [dict keys $touched]]
}

# nets whose pins were disconnected keep wires to a pin that is gone, so they are collected
# before the edits are applied
proc ndft::disconnected_nets {edits} {
  set nets {}
  foreach edit $edits {
    if {[lindex $edit 1] eq "disconnect"} {
      set iterm [[block] findInst [lindex $edit 2]]
      if {$iterm ne "NULL"} {
        set iterm [$iterm findITerm [lindex $edit 3]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
  }
  return $nets
}

# returns the number of violations that the router leaves
proc ndft::eco_route {nets drc_report} {
  set block [block]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {global_route -end_incremental} message]} {
    fail 111 "incremental global routing failed: $message"
  }

  # a pin without an access point (DRT-1231): its net is routed again from scratch, up to three times
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -verbose 0 -output_drc $drc_report} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
      break
    }
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt > 3} {
      fail 111 "detailed routing failed: $message"
    }
    set rerouted {}
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail 111 "detailed routing failed: DRT-1231 on $pin, which is not a connected pin of the design"
      }
      lappend rerouted [[$iterm getNet] getName]
    }
    puts "ndft: detailed routing found no access point for [join $pins {, }]; routing [join [lsort -unique $rerouted] {, }] again"
    if {[catch {global_route -start_incremental} message]} {
      fail 111 "incremental global routing cannot start: $message"
    }
    foreach name [lsort -unique $rerouted] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[catch {global_route -end_incremental} message]} {
      fail 111 "incremental global routing failed: $message"
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    foreach line [split [read_text $drc_report 109 "routing violations"] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
  }
  return $violations
}

# extraction leaves the database's wires unfit for a later detailed route in the same session,
# so it runs in a process of its own
proc ndft::extract {database rules spef} {
  variable tcl_dir
  set script "[file rootname $spef].tcl"
  set lines [list "source [list [file join $tcl_dir ndft.tcl]]" "ndft::cli \{" \
    "  read_db [list $database]" \
    "  define_process_corner -ext_model_index 0 X" \
    "  extract_parasitics -ext_model_file [list $rules]" \
    "  write_spef [list $spef]" "\}" "exit 0"]
  run_session $script $lines "extraction"
  if {![file exists $spef]} {
    fail 111 "the extraction wrote no [file tail $spef]"
  }
}

# the design as it stands, extracted and timed at each corner in a session of its own
proc ndft::eco_timing {out_dir tag options sdc constraints rules} {
  set database [file join $out_dir round_$tag.odb]
  set spef [file join $out_dir round_$tag.spef]
  write_db $database
  set margin [expr {[dict exists $options func_hold_margin] ? [dict get $options func_hold_margin] : ""}]
  set files {}
  try {
    extract $database $rules $spef
    foreach corner {slow fast} {
      set path [file join $out_dir timing_${tag}_$corner.json]
      corner_timing $corner $database [dict get $options $corner] $sdc $spef $constraints $path $margin
      lappend files $path
    }
  } finally {
    file delete $database
  }
  return $files
}

# after routing: time each corner alone from extracted parasitics, choose, place with every
# existing cell locked, route the touched nets, and repeat while anything is left to fix
proc ndft::fix_hold_eco {args} {
  set options [pass_options fix_hold_eco $args \
    {constraints out_dir slow fast sdc rcx_rules rounds func_hold_margin} {} {constraints out_dir slow fast rcx_rules}]
  require_hold_cells fix_hold_eco
  if {[dict exists $options func_hold_margin]} {
    set margin [dict get $options func_hold_margin]
    if {![string is double -strict $margin] || $margin < 0 || $margin >= 1} {
      fail 105 "-func_hold_margin must be a margin in ns between 0 and 1"
    }
  }
  set out_dir [file normalize [dict get $options out_dir]]
  set rounds [passes_option $options rounds]
  set sdc [expr {[dict exists $options sdc] ? [file normalize [dict get $options sdc]] : ""}]
  set constraints [file normalize [dict get $options constraints]]
  set rules [dict get $options rcx_rules]
  read_text $rules 109 "extraction rules"
  clear_outputs $out_dir {timing_*.json edits_*.tcl choice_*.json changes.tcl report.* round_* route_drc_*}
  set fingerprint [fingerprint]
  set lines [change_list_header "fix-hold -eco -constraints [dict get $options constraints]" $fingerprint]
  set records {}
  set final {}

  for {set round 1} {$round <= $rounds} {incr round} {
    set started [clock milliseconds]
    set files [eco_timing $out_dir $round $options $sdc $constraints $rules]
    set edits_path [file join $out_dir edits_$round.tcl]
    set timing_options [concat {*}[lmap path $files {list --timing $path}]]
    run_engine holdfix choose --eco --pass $round --out-dir $out_dir {*}$timing_options
    set edits [engine_edits $edits_path [fingerprint]]
    set timed [clock milliseconds]
    if {[llength $edits] == 0} {
      lappend records [list $round 0 [expr {($timed - $started) / 1000.0}] 0 0 0]
      set final $files
      break
    }

    set disconnected [disconnected_nets $edits]
    if {![grt::have_routes]} {
      fail 111 "the design has no global routes to start an incremental route from"
    }
    if {[catch {global_route -start_incremental} message]} {
      fail 111 "incremental global routing cannot start: $message"
    }
    lassign [atomically {eco_place $edits [file tail $edits_path]}] placed touched
    set routed [clock milliseconds]
    set violations [eco_route [concat $touched $disconnected] [file join $out_dir route_drc_$round.rpt]]
    lappend lines {*}$placed
    lappend records [list $round [llength $edits] [expr {($timed - $started) / 1000.0}] \
      [expr {($routed - $timed) / 1000.0}] [expr {([clock milliseconds] - $routed) / 1000.0}] $violations]
  }

  if {[llength $final] == 0} {
    set final [eco_timing $out_dir final $options $sdc $constraints $rules]
  }
  write_file [file join $out_dir changes.tcl] "[join $lines \n]\n"
  run_engine holdfix report --out-dir $out_dir --eco {*}[concat {*}[lmap path $final {list --final $path}]] \
    --steps [join [lmap record $records {join $record :}] ,]
  return [file join $out_dir changes.tcl]
}

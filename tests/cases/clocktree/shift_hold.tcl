# set by the caller: database, libraries, sdc, rc_script, test_setup and scan_masters

foreach library $libraries {
  read_liberty $library
}
read_db $database
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
estimate_parasitics -placement

# scan enable held on its loads through buffers; clock-gate test pins stay free, since a gate
# whose enable is held passes no clock edge in the timer
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {![string match ICG* $master]} {
      set_case_analysis 1 [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach {port value} $test_setup {
  set_case_analysis $value [get_ports $port]
}

proc scan_master {name} {
  foreach pattern $::scan_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc sta_name {inst pin} {
  return "[$inst getName]/$pin"
}

# a latch input counts when its output reaches a scan input through buffers
proc reaches_scan_input {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[scan_master $master] && $pin eq "SI"} {
        return 1
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set inputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_master $master]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [sta_name $inst SI]]
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend inputs $pin
    }
  } elseif {[regexp {^D[HL]Lx} $master]} {
    if {[reaches_scan_input [[$inst findITerm Q] getNet]]} {
      lappend inputs [get_pins [sta_name $inst D]]
    }
  }
}

puts "inputs [llength $inputs]"
foreach pin $inputs {
  set name [get_full_name $pin]
  foreach {check kind} {hold min setup max} {
    set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "$check $name none"
    } else {
      puts "$check $name [format %.6f [expr {[[lindex $paths 0] slack] * 1e9}]]"
    }
  }
}

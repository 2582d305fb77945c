# paths from a live asynchronous clear or preset, through its arc, to a data pin of a register that this reset does
# not reset; inputs from RESET_CHECK_LIBERTY, _NETLIST, _TOP, _CASE (port value ...) and _REPORT, exit 0 with no
# path, 1 with paths, 2 when the check cannot run

proc reset_check_fail {message} {
  puts stderr "reset-assert: error: $message"
  exit 2
}

proc reset_check_run {} {
  foreach name {RESET_CHECK_LIBERTY RESET_CHECK_NETLIST RESET_CHECK_TOP RESET_CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      reset_check_fail "$name is not set"
    }
  }
  file delete -force $::env(RESET_CHECK_REPORT)
  set case_pairs [expr {[info exists ::env(RESET_CHECK_CASE)] ? $::env(RESET_CHECK_CASE) : ""}]
  if {[llength $case_pairs] % 2 != 0} {
    reset_check_fail "RESET_CHECK_CASE needs pairs of port and value: '$case_pairs'"
  }
  foreach lib $::env(RESET_CHECK_LIBERTY) {
    if {![file readable $lib]} { reset_check_fail "cannot read Liberty file $lib" }
    read_liberty $lib
  }
  set netlist $::env(RESET_CHECK_NETLIST)
  if {![file readable $netlist]} { reset_check_fail "cannot read netlist $netlist" }
  read_verilog $netlist
  link_design $::env(RESET_CHECK_TOP)

  # a cell without Liberty becomes a black box, which would cut every path through it
  set unbound {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
      lappend unbound "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  if {[llength $unbound] > 0} {
    reset_check_fail "[llength $unbound] instances have no Liberty cell: [join [lrange $unbound 0 4] {, }]"
  }

  foreach {port value} $case_pairs {
    set ports [get_ports -quiet $port]
    if {[llength $ports] == 0} { reset_check_fail "no port $port for case analysis" }
    set_case_analysis $value $ports
  }
  set ::sta_preset_clear_arcs_enabled 1

  set registers [all_registers -cells]
  if {[llength $registers] == 0} { reset_check_fail "the design has no register" }
  # OpenSTA counts the asynchronous pins among the data pins
  foreach pin [all_registers -data_pins] { set data_pin([get_full_name $pin]) 1 }
  foreach pin [all_registers -async_pins] { unset -nocomplain data_pin([get_full_name $pin]) }

  set live {}
  foreach pin [all_registers -async_pins] {
    if {[sta::pin_sim_logic_value $pin] eq "X"} {
      lappend live $pin
      lappend live_on_net([get_full_name [$pin net]]) [get_full_name [$pin instance]]
    }
  }

  set lines {}
  set checked 0
  foreach pin $live {
    set name [get_full_name $pin]
    set register [get_full_name [$pin instance]]
    set ends {}
    foreach path [find_timing_paths -through $pin -unconstrained -group_path_count 1000000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set end [$path pin]
      if {[info exists data_pin([get_full_name $end])]} { lappend ends $end }
    }
    # an endpoint counts as reset when either value of the register's outputs holds it constant
    set outputs [get_pins -of_objects [get_cells $register] -filter "direction == output"]
    if {[llength $outputs] == 0} { reset_check_fail "register $register has no output pin" }
    # a register cleared by the same asynchronous net is reset too
    set same_net $live_on_net([get_full_name [$pin net]])
    foreach end $ends {
      set held([get_full_name $end]) [expr {[get_full_name [$end instance]] in $same_net}]
    }
    foreach value {0 1} {
      set_case_analysis $value $outputs
      foreach end $ends {
        if {[sta::pin_sim_logic_value $end] ne "X"} { set held([get_full_name $end]) 1 }
      }
      unset_case_analysis $outputs
    }
    foreach end $ends {
      incr checked
      set end_name [get_full_name $end]
      if {!$held($end_name)} { lappend lines [list $register $name $end_name] }
    }
    array unset held
  }

  set out [open $::env(RESET_CHECK_REPORT) w]
  puts $out "# reset-assert: paths from a live asynchronous clear or preset, through its arc, to a data pin of a register that the reset does not reset"
  puts $out "# netlist $netlist, top $::env(RESET_CHECK_TOP), case analysis {$case_pairs}"
  puts $out "# registers [llength $registers], live asynchronous pins [llength $live], register data pins reached $checked, listed [llength $lines]"
  puts $out "register\tpin\tendpoint"
  foreach line [lsort $lines] { puts $out [join $line "\t"] }
  close $out

  puts "reset-assert: [llength $registers] registers, [llength $live] live asynchronous pins,\
        $checked register data pins reached, [llength $lines] not reset by the reset that reaches them"
  foreach line [lrange [lsort $lines] 0 19] { puts "  [lindex $line 1] -> [lindex $line 2]" }
  if {[llength $lines] > 20} { puts "  ... [expr {[llength $lines] - 20}] more in $::env(RESET_CHECK_REPORT)" }
  return [expr {[llength $lines] > 0 ? 1 : 0}]
}

if {[catch {reset_check_run} status]} {
  reset_check_fail $status
}
exit $status

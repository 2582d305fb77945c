package require json::write

namespace eval ndft {
  variable constraints [dict create]
}

proc ndft::reset_constraints {} {
  variable constraints
  set constraints [dict create]
}

proc ndft::read_constraints {path} {
  set text [read_text $path 109 "constraints file"]
  if {[catch {namespace eval :: $text} message options]} {
    if {[lindex [dict get $options -errorcode] 0] eq "NDFT"} {
      return -options $options $message
    }
    fail 109 "cannot read constraints $path: $message"
  }
}

# a command given again must repeat its value exactly
proc ndft::store {command key value} {
  variable constraints
  set path [list $command {*}$key]
  if {[dict exists $constraints {*}$path]} {
    set previous [dict get $constraints {*}$path]
    if {$previous ne $value} {
      fail 105 "$command given twice with different values ($previous, then $value)"
    }
    return
  }
  dict set constraints {*}$path $value
}

proc ndft::check_number {command value {integer 0}} {
  if {$integer} {
    if {![string is entier -strict $value] || $value < 1} {
      fail 105 "$command: '$value' is not a positive integer"
    }
    return [expr {$value}]
  }
  if {![string is double -strict $value] || $value <= 0} {
    fail 105 "$command: '$value' is not a positive number"
  }
  return [expr {double($value)}]
}

proc ndft::check_logic {command value} {
  if {$value ni {0 1}} {
    fail 105 "$command: value '$value' is not 0 or 1"
  }
  return $value
}

# returns the options in the order given, so that a repeated command compares equal
proc ndft::require_options {command options names {optional {}}} {
  set ordered [dict create]
  foreach name $names {
    if {![dict exists $options $name]} {
      fail 105 "$command: -$name is required"
    }
    dict set ordered $name [dict get $options $name]
  }
  foreach name $optional {
    if {[dict exists $options $name]} {
      dict set ordered $name [dict get $options $name]
    }
  }
  return $ordered
}

proc ndft::single_argument {command arguments} {
  if {[llength $arguments] != 1} {
    fail 105 "$command takes exactly one argument"
  }
  return [lindex $arguments 0]
}

proc ndft::set_chain_count {args} {
  set value [check_number set_chain_count [single_argument set_chain_count $args] 1]
  store set_chain_count {} $value
}

proc ndft::set_shift_period {args} {
  set value [check_number set_shift_period [single_argument set_shift_period $args]]
  store set_shift_period {} $value
}

proc ndft::set_scan_ports {args} {
  set options [parse_options set_scan_ports $args {scan_in scan_out scan_enable} {}]
  set options [require_options set_scan_ports $options {scan_in scan_out scan_enable}]
  store set_scan_ports {} $options
}

proc ndft::set_test_clock {args} {
  set options [parse_options set_test_clock $args {port waveform} {}]
  set options [require_options set_test_clock $options port waveform]
  set waveform {2.5 7.5}
  if {[dict exists $options waveform]} {
    set waveform [dict get $options waveform]
  }
  if {[llength $waveform] != 2} {
    fail 105 "set_test_clock: -waveform needs a rise and a fall time"
  }
  lassign $waveform rise fall
  foreach edge $waveform {
    if {![string is double -strict $edge] || $edge < 0} {
      fail 105 "set_test_clock: waveform edge '$edge' is not a time"
    }
  }
  if {$rise >= $fall} {
    fail 105 "set_test_clock: the rising edge ($rise) must come before the falling edge ($fall)"
  }
  dict set options waveform [list [expr {double($rise)}] [expr {double($fall)}]]
  store set_test_clock {} $options
}

proc ndft::set_test_mode {args} {
  set options [parse_options set_test_mode $args {port value} {}]
  set options [require_options set_test_mode $options {port value}]
  check_logic set_test_mode [dict get $options value]
  store set_test_mode {} $options
}

proc ndft::set_test_setup {args} {
  set pairs [single_argument set_test_setup $args]
  if {[llength $pairs] % 2 != 0 || [llength $pairs] == 0} {
    fail 105 "set_test_setup needs a list of port and value pairs"
  }
  foreach {port value} $pairs {
    check_logic set_test_setup $value
    store set_test_setup [list $port] $value
  }
}

proc ndft::set_clock_gate_test_pin {args} {
  store set_clock_gate_test_pin {} [single_argument set_clock_gate_test_pin $args]
}

proc ndft::set_scan_cell {args} {
  set options [parse_options set_scan_cell $args {masters scan_in scan_enable output} {}]
  set options [require_options set_scan_cell $options {masters scan_in scan_enable output}]
  set pattern [dict get $options masters]
  store set_scan_cell [list $pattern] [dict remove $options masters]
}

proc ndft::set_lockup_cells {args} {
  set options [parse_options set_lockup_cells $args {low high} {}]
  set options [require_options set_lockup_cells $options {low high}]
  store set_lockup_cells {} $options
}

proc ndft::set_buffer_cell {args} {
  store set_buffer_cell {} [single_argument set_buffer_cell $args]
}

proc ndft::exclude {args} {
  set options [parse_options exclude $args {instances reason} {}]
  require_options exclude $options {instances reason}
  store exclude [list [dict get $options instances]] [dict get $options reason]
}

proc ndft::set_synchronizer {args} {
  set options [parse_options set_synchronizer $args {instances} {}]
  require_options set_synchronizer $options instances
  store set_synchronizer [list [dict get $options instances]] 1
}

proc ndft::set_dont_touch_policy {args} {
  set policy [single_argument set_dont_touch_policy $args]
  if {$policy ni {exclude chain}} {
    fail 105 "set_dont_touch_policy: '$policy' is neither exclude nor chain"
  }
  store set_dont_touch_policy {} $policy
}

proc ndft::set_hold_cells {args} {
  store set_hold_cells {} [single_argument set_hold_cells $args]
}

proc ndft::set_hold_margin {args} {
  set value [single_argument set_hold_margin $args]
  if {![string is double -strict $value] || $value < 0} {
    fail 105 "set_hold_margin: '$value' is not a time"
  }
  store set_hold_margin {} [expr {double($value)}]
}

proc ndft::constraint {command {default {}}} {
  variable constraints
  if {[dict exists $constraints $command]} {
    return [dict get $constraints $command]
  }
  return $default
}

proc ndft::has_constraint {command} {
  variable constraints
  return [dict exists $constraints $command]
}

# OpenSTA patterns: '*' and '?' are wildcards, every other character is literal
proc ndft::pattern_regexp {pattern} {
  set expression ""
  foreach char [split $pattern ""] {
    switch -- $char {
      * { append expression .* }
      ? { append expression . }
      default {
        if {[string match {[a-zA-Z0-9_]} $char]} {
          append expression $char
        } else {
          append expression \\$char
        }
      }
    }
  }
  return "^$expression\$"
}

# escaped brackets in database names match a pattern written without the backslash
proc ndft::match_names {pattern names} {
  set expression [pattern_regexp $pattern]
  set matched {}
  foreach name $names {
    if {[regexp $expression $name] || [regexp $expression [string map {\\ ""} $name]]} {
      lappend matched $name
    }
  }
  return $matched
}

proc ndft::port_names {} {
  return [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]]
}

# checks that need the design
proc ndft::check_constraints {} {
  foreach command {set_chain_count set_shift_period set_scan_ports set_test_clock} {
    if {![has_constraint $command]} {
      fail 105 "$command is missing from the constraints"
    }
  }
  set ports [port_names]
  set scan_ports [constraint set_scan_ports]
  set count [constraint set_chain_count]
  foreach side {scan_in scan_out} {
    set matched [match_names [dict get $scan_ports $side] $ports]
    if {[llength $matched] == 0} {
      fail 107 "no $side port matches '[dict get $scan_ports $side]'"
    }
    if {[llength $matched] != $count} {
      fail 105 "$count chains declared but [llength $matched] $side ports match '[dict get $scan_ports $side]'"
    }
  }
  set singles [list scan-enable [dict get $scan_ports scan_enable] "test clock" [dict get [constraint set_test_clock] port]]
  if {[has_constraint set_test_mode]} {
    lappend singles test-mode [dict get [constraint set_test_mode] port]
  }
  foreach port [dict keys [constraint set_test_setup]] {
    lappend singles "test setup" $port
  }
  foreach {role port} $singles {
    if {$port ni $ports} {
      fail 107 "$role port $port is missing from the design"
    }
  }

  set held [dict create [dict get $scan_ports scan_enable] scan_enable [dict get [constraint set_test_clock] port] test_clock]
  if {[has_constraint set_test_mode]} {
    set mode [constraint set_test_mode]
    if {[dict exists $held [dict get $mode port]]} {
      fail 105 "port [dict get $mode port] is both the test-mode port and the [dict get $held [dict get $mode port]] port"
    }
    dict set held [dict get $mode port] test_mode
  }
  foreach port [dict keys [constraint set_test_setup]] {
    if {[dict exists $held $port]} {
      fail 105 "set_test_setup holds $port, which is the [dict get $held $port] port"
    }
  }
  lassign [dict get [constraint set_test_clock] waveform] rise fall
  set period [constraint set_shift_period]
  if {$fall > $period} {
    fail 105 "test clock edges $rise and $fall do not lie inside the shift period of $period ns"
  }
}

proc ndft::json_string {value} {
  return [json::write string $value]
}

proc ndft::json_number_or_null {value} {
  if {$value eq ""} {
    return null
  }
  return $value
}

proc ndft::json_string_or_null {value} {
  if {$value eq ""} {
    return null
  }
  return [json_string $value]
}

proc ndft::json_options {options} {
  set pairs {}
  dict for {key value} $options {
    lappend pairs $key [json_string $value]
  }
  return [json::write object {*}$pairs]
}

proc ndft::constraints_json {} {
  set object [dict create]
  dict set object set_chain_count [json_number_or_null [constraint set_chain_count]]
  dict set object set_shift_period [json_number_or_null [constraint set_shift_period]]
  foreach command {set_scan_ports set_lockup_cells} {
    if {[has_constraint $command]} {
      dict set object $command [json_options [constraint $command]]
    } else {
      dict set object $command null
    }
  }
  if {[has_constraint set_test_clock]} {
    set clock [constraint set_test_clock]
    dict set object set_test_clock [json::write object \
      port [json_string [dict get $clock port]] \
      waveform [json::write array {*}[dict get $clock waveform]]]
  } else {
    dict set object set_test_clock null
  }
  if {[has_constraint set_test_mode]} {
    set mode [constraint set_test_mode]
    dict set object set_test_mode [json::write object \
      port [json_string [dict get $mode port]] value [dict get $mode value]]
  } else {
    dict set object set_test_mode null
  }
  set pairs {}
  dict for {port value} [constraint set_test_setup] {
    lappend pairs $port $value
  }
  dict set object set_test_setup [json::write object {*}$pairs]
  dict set object set_clock_gate_test_pin [json_string_or_null [constraint set_clock_gate_test_pin]]
  set cells {}
  dict for {pattern pins} [constraint set_scan_cell] {
    lappend cells [json_options [dict merge [dict create masters $pattern] $pins]]
  }
  dict set object set_scan_cell [json::write array {*}$cells]
  dict set object set_buffer_cell [json_string_or_null [constraint set_buffer_cell]]
  set exclusions {}
  dict for {pattern reason} [constraint exclude] {
    lappend exclusions [json_options [dict create instances $pattern reason $reason]]
  }
  dict set object exclude [json::write array {*}$exclusions]
  dict set object set_synchronizer [json::write array {*}[lmap pattern [dict keys [constraint set_synchronizer]] {json_string $pattern}]]
  dict set object set_dont_touch_policy [json_string [constraint set_dont_touch_policy exclude]]
  dict set object set_hold_cells [json_string_or_null [constraint set_hold_cells]]
  dict set object set_hold_margin [json_number_or_null [constraint set_hold_margin]]
  return [json::write object {*}$object]
}

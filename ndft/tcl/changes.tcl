namespace eval ndft {
  variable primitive_arguments {
    add_net {net}
    remove_net {net}
    add_inst {inst master x y orient}
    remove_inst {inst}
    connect {inst pin net}
    disconnect {inst pin}
    swap_master {inst master}
    place {inst x y orient status}
    set_status {inst status}
  }
  variable orientations {R0 R90 R180 R270 MY MX MXR90 MYR90}
  # FIXED is the DEF name of the status that odb calls FIRM
  variable statuses {NONE UNPLACED SUGGESTED PLACED LOCKED FIRM FIXED COVER}

  # the state that a dry run sees: database contents overlaid with the list's edits so far
  variable shadow [dict create]
}

# parse a change list into its header fields and its primitive lines
proc ndft::parse_change_list {text source} {
  variable primitive_arguments
  set header [dict create]
  set edits {}
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "#"} {
      if {[regexp {^#\s*input\s+(sha256:[0-9a-f]{64})\s*$} $line -> value]} {
        dict set header input $value
      } elseif {[regexp {^#\s*command:?\s+(.*)$} $line -> value]} {
        dict set header command $value
      } elseif {[regexp {^#\s*ndft\s+(.*)$} $line -> value]} {
        dict set header version $value
      }
      continue
    }
    if {![string is list $line]} {
      fail 109 "$source line $number: not a Tcl command: $line"
    }
    set words [lrange $line 0 end]
    set command [lindex $words 0]
    if {![regexp {^(?:::)?ndft::cl::(\w+)$} $command -> primitive]
        || ![dict exists $primitive_arguments $primitive]} {
      fail 109 "$source line $number: '$command' is not a change-list primitive"
    }
    set expected [dict get $primitive_arguments $primitive]
    if {[llength $words] - 1 != [llength $expected]} {
      fail 109 "$source line $number: ndft::cl::$primitive takes [llength $expected] arguments ([join $expected {, }])"
    }
    lappend edits [list $number $primitive {*}[lrange $words 1 end]]
  }
  return [list $header $edits]
}

proc ndft::shadow_reset {} {
  variable shadow
  set shadow [dict create inst [dict create] net [dict create] pin [dict create] count [dict create]]
}

proc ndft::shadow_master {name} {
  variable shadow
  if {[dict exists $shadow inst $name]} {
    return [dict get $shadow inst $name]
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

proc ndft::shadow_net_exists {name} {
  variable shadow
  if {[dict exists $shadow net $name]} {
    return [dict get $shadow net $name]
  }
  return [expr {[[block] findNet $name] ne "NULL"}]
}

proc ndft::shadow_pin_net {inst pin} {
  variable shadow
  set key [list $inst $pin]
  if {[dict exists $shadow pin $key]} {
    return [dict get $shadow pin $key]
  }
  set db_inst [[block] findInst $inst]
  if {$db_inst eq "NULL"} {
    return ""
  }
  set iterm [$db_inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [net_name $iterm]
}

proc ndft::shadow_pin_count {net} {
  variable shadow
  if {[dict exists $shadow count $net]} {
    return [dict get $shadow count $net]
  }
  set db_net [[block] findNet $net]
  if {$db_net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
}

proc ndft::signal_pin_names {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc ndft::check_coordinate {where value} {
  if {![string is entier -strict $value]} {
    fail 110 "$where: coordinate '$value' is not an integer in database units"
  }
}

proc ndft::check_inside {where inst master_name x y orient} {
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  set die [[block] getDieArea]
  if {$x < [$die xMin] || $y < [$die yMin] || $x + $width > [$die xMax] || $y + $height > [$die yMax]} {
    fail 110 "$where: $inst at $x $y lies outside the die"
  }
}

proc ndft::check_orient {where value} {
  variable orientations
  if {$value ni $orientations} {
    fail 110 "$where: '$value' is not an orientation ([join $orientations {, }])"
  }
}

proc ndft::check_status {where value} {
  variable statuses
  if {$value ni $statuses} {
    fail 110 "$where: '$value' is not a placement status ([join $statuses {, }])"
  }
}

proc ndft::check_inst {where name} {
  set master [shadow_master $name]
  if {$master eq ""} {
    fail 110 "$where: unknown instance $name"
  }
  return $master
}

proc ndft::check_pin {where inst pin} {
  set master [check_inst $where $inst]
  if {$pin ni [signal_pin_names $master]} {
    fail 110 "$where: master $master of $inst has no signal pin $pin"
  }
}

proc ndft::check_master {where name} {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    fail 110 "$where: unknown master $name"
  }
}

# one primitive against the shadow state
proc ndft::dry_run_edit {where primitive arguments} {
  variable shadow
  switch -- $primitive {
    add_net {
      lassign $arguments net
      if {[shadow_net_exists $net]} {
        fail 110 "$where: net $net exists already"
      }
      dict set shadow net $net 1
      dict set shadow count $net 0
    }
    remove_net {
      lassign $arguments net
      if {![shadow_net_exists $net]} {
        fail 110 "$where: unknown net $net"
      }
      if {[shadow_pin_count $net] > 0} {
        fail 110 "$where: net $net still has [shadow_pin_count $net] pins"
      }
      dict set shadow net $net 0
    }
    add_inst {
      lassign $arguments inst master x y orient
      if {[shadow_master $inst] ne ""} {
        fail 110 "$where: instance $inst exists already"
      }
      check_master $where $master
      check_coordinate $where $x
      check_coordinate $where $y
      check_orient $where $orient
      check_inside $where $inst $master $x $y $orient
      dict set shadow inst $inst $master
      foreach pin [signal_pin_names $master] {
        dict set shadow pin [list $inst $pin] ""
      }
    }
    remove_inst {
      lassign $arguments inst
      set master [check_inst $where $inst]
      foreach pin [signal_pin_names $master] {
        if {[shadow_pin_net $inst $pin] ne ""} {
          fail 110 "$where: pin $inst/$pin is still connected to [shadow_pin_net $inst $pin]"
        }
      }
      dict set shadow inst $inst ""
    }
    connect {
      lassign $arguments inst pin net
      check_pin $where $inst $pin
      if {![shadow_net_exists $net]} {
        fail 110 "$where: unknown net $net"
      }
      set current [shadow_pin_net $inst $pin]
      if {$current ne ""} {
        fail 110 "$where: pin $inst/$pin is connected to $current already"
      }
      dict set shadow pin [list $inst $pin] $net
      dict set shadow count $net [expr {[shadow_pin_count $net] + 1}]
    }
    disconnect {
      lassign $arguments inst pin
      check_pin $where $inst $pin
      set current [shadow_pin_net $inst $pin]
      if {$current eq ""} {
        fail 110 "$where: pin $inst/$pin is not connected"
      }
      dict set shadow count $current [expr {[shadow_pin_count $current] - 1}]
      dict set shadow pin [list $inst $pin] ""
    }
    swap_master {
      lassign $arguments inst master
      set current [check_inst $where $inst]
      check_master $where $master
      if {[signal_pin_names $current] ne [signal_pin_names $master]} {
        fail 110 "$where: $master does not have the pins of $current"
      }
      dict set shadow inst $inst $master
    }
    place {
      lassign $arguments inst x y orient status
      set master [check_inst $where $inst]
      check_coordinate $where $x
      check_coordinate $where $y
      check_orient $where $orient
      check_status $where $status
      check_inside $where $inst $master $x $y $orient
    }
    set_status {
      lassign $arguments inst status
      check_inst $where $inst
      check_status $where $status
    }
  }
}

proc ndft::dry_run {edits source} {
  shadow_reset
  try {
    foreach edit $edits {
      set arguments [lassign $edit number primitive]
      dry_run_edit "$source line $number" $primitive $arguments
    }
  } finally {
    shadow_reset
  }
}

# dont-touch instances and nets are opened for the one edit that the list makes to them
proc ndft::with_touch {objects body} {
  set opened {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend opened $object
    }
  }
  try {
    uplevel 1 $body
  } finally {
    foreach object $opened {
      $object setDoNotTouch 1
    }
  }
}

proc ndft::find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail 110 "unknown instance $name"
  }
  return $inst
}

proc ndft::find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail 110 "unknown net $name"
  }
  return $net
}

proc ndft::find_iterm {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail 110 "instance $inst has no pin $pin"
  }
  return $iterm
}

proc ndft::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail 110 "unknown master $name"
  }
  return $master
}

proc ndft::cl::add_net {net} {
  if {[odb::dbNet_create [ndft::block] $net] eq "NULL"} {
    ndft::fail 110 "net $net cannot be created"
  }
}

proc ndft::cl::remove_net {net} {
  set db_net [ndft::find_net $net]
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 0} {
    ndft::fail 110 "net $net still has pins"
  }
  odb::dbNet_destroy $db_net
}

# new cells take their supplies from the block's global connection rules
proc ndft::cl::add_inst {inst master x y orient} {
  set block [ndft::block]
  set db_inst [odb::dbInst_create $block [ndft::find_master $master] $inst]
  if {$db_inst eq "NULL"} {
    ndft::fail 110 "instance $inst cannot be created"
  }
  $db_inst setOrient $orient
  $db_inst setLocation $x $y
  $db_inst setPlacementStatus PLACED
  foreach rule [$block getGlobalConnects] {
    $rule connect $db_inst 0
  }
}

proc ndft::cl::remove_inst {inst} {
  set db_inst [ndft::find_inst $inst]
  foreach iterm [ndft::signal_iterms $db_inst] {
    if {[$iterm getNet] ne "NULL"} {
      ndft::fail 110 "pin $inst/[[$iterm getMTerm] getName] is still connected"
    }
  }
  ndft::with_touch [list $db_inst] {
    odb::dbInst_destroy $db_inst
  }
}

proc ndft::cl::connect {inst pin net} {
  set iterm [ndft::find_iterm $inst $pin]
  set db_net [ndft::find_net $net]
  if {[$iterm getNet] ne "NULL"} {
    ndft::fail 110 "pin $inst/$pin is connected already"
  }
  ndft::with_touch [list [$iterm getInst] $db_net] {
    $iterm connect $db_net
  }
}

proc ndft::cl::disconnect {inst pin} {
  set iterm [ndft::find_iterm $inst $pin]
  if {[$iterm getNet] eq "NULL"} {
    ndft::fail 110 "pin $inst/$pin is not connected"
  }
  ndft::with_touch [list [$iterm getInst] [$iterm getNet]] {
    $iterm disconnect
  }
}

proc ndft::cl::swap_master {inst master} {
  set db_inst [ndft::find_inst $inst]
  set db_master [ndft::find_master $master]
  ndft::with_touch [list $db_inst] {
    if {![$db_inst swapMaster $db_master]} {
      ndft::fail 110 "the master of $inst cannot be swapped to $master"
    }
  }
}

proc ndft::cl::place {inst x y orient status} {
  set db_inst [ndft::find_inst $inst]
  $db_inst setOrient $orient
  $db_inst setLocation $x $y
  $db_inst setPlacementStatus [string map {FIXED FIRM} $status]
}

proc ndft::cl::set_status {inst status} {
  [ndft::find_inst $inst] setPlacementStatus [string map {FIXED FIRM} $status]
}

proc ndft::placement_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}

proc ndft::place_line {inst} {
  lassign [$inst getLocation] x y
  return [list ndft::cl::place [$inst getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# any failure in body undoes every database edit made in it; dont-touch flags are lifted
# outside the journal for the whole body, because the journal keeps them in the same word
# as the placement status and would put them back halfway through an undo
proc ndft::atomically {body} {
  set block [block]
  set protected {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend protected $object
    }
  }
  try {
    odb::dbDatabase_beginEco $block
    try {
      set result [uplevel 1 $body]
    } on error {message options} {
      odb::dbDatabase_endEco $block
      if {[catch {odb::dbDatabase_undoEco $block} undo_message]} {
        fail 111 "the design could not be restored after '$message': $undo_message"
      }
      return -options $options $message
    }
    odb::dbDatabase_endEco $block
  } finally {
    foreach object $protected {
      $object setDoNotTouch 1
    }
  }
  return $result
}

# apply a parsed list; with legalize, earlier instances are held LOCKED while the new, resized and
# placed ones are legalized, and the place lines of every instance that moved are returned
proc ndft::apply_edits {edits source legalize} {
  set block [block]
  dry_run $edits $source

  set earlier [dict create]
  foreach inst [$block getInsts] {
    dict set earlier [$inst getName] 1
  }
  set movable [dict create]
  foreach edit $edits {
    set arguments [lassign $edit number primitive]
    if {[catch {ndft::cl::$primitive {*}$arguments} message options]} {
      regsub {^ndft: error NDFT-\d+: } $message "" message
      fail 110 "$source line $number: $message"
    }
    if {$primitive in {swap_master place}} {
      dict set movable [lindex $arguments 0] 1
    }
  }
  if {!$legalize} {
    return {}
  }

  set before [dict create]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [placement_of $inst]
    if {[dict exists $earlier $name] && ![dict exists $movable $name]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  try {
    if {[catch {detailed_placement} message]} {
      fail 110 "the edits of $source cannot be legalized: $message"
    }
  } finally {
    foreach {inst status} $held {
      $inst setPlacementStatus $status
    }
  }
  set place_lines {}
  foreach inst [by_name [$block getInsts]] {
    if {[dict get $before [$inst getName]] ne [placement_of $inst]} {
      lappend place_lines [place_line $inst]
    }
  }
  return $place_lines
}

proc ndft::read_change_list {path} {
  set text [read_text $path 109 "change list"]
  return [parse_change_list $text [file tail $path]]
}

proc ndft::apply_changes {path args} {
  set options [parse_options apply_changes $args {} {no_legalize}]
  lassign [read_change_list $path] header edits
  if {[dict exists $header input]} {
    set current [fingerprint]
    if {[dict get $header input] ne $current} {
      fail 110 "[file tail $path] was made for input [dict get $header input], but the design is $current"
    }
  }
  set legalize [expr {![dict get $options no_legalize]}]
  return [atomically {apply_edits $edits [file tail $path] $legalize}]
}

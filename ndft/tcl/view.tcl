package require json::write

proc ndft::json_box {rect} {
  return [json::write array [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc ndft::net_name {object} {
  set net [$object getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc ndft::vt_flavour {master_name} {
  if {[regexp {_(R|L|SL)$} $master_name -> suffix]} {
    return [dict get {R RVT L LVT SL SLVT} $suffix]
  }
  return ""
}

proc ndft::view_ports {block} {
  set ports {}
  foreach bterm [by_name [$block getBTerms]] {
    set position null
    set shapes 0
    foreach bpin [$bterm getBPins] {
      incr shapes [llength [$bpin getBoxes]]
    }
    if {$shapes > 0} {
      set box [$bterm getBBox]
      set position [json::write array [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend ports [json::write object \
      name [json_string [$bterm getName]] \
      direction [json_string [string tolower [$bterm getIoType]]] \
      net [json_string_or_null [net_name $bterm]] \
      use [json_string [string tolower [$bterm getSigType]]] \
      position $position]
  }
  return [json::write array {*}$ports]
}

proc ndft::view_rows {block} {
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    fail 109 "the design has no placement rows"
  }
  set site [[lindex $rows 0] getSite]
  set boxes {}
  foreach row $rows {
    lappend boxes [json_box [$row getBBox]]
  }
  return [json::write object \
    site_width [$site getWidth] \
    row_height [$site getHeight] \
    boxes [json::write array {*}$boxes]]
}

proc ndft::view_arrival {pin} {
  set arrival [clock_arrival $pin]
  if {[dict size $arrival] == 0} {
    return null
  }
  set scenes {}
  foreach scene [sta::scenes] {
    set values {}
    foreach transition {rise fall} {
      if {[dict exists $arrival $scene $transition]} {
        lappend values $transition [dict get $arrival $scene $transition]
      } else {
        lappend values $transition null
      }
    }
    lappend scenes $scene [json::write object {*}$values]
  }
  return [json::write object {*}$scenes]
}

# every instance that feeds a clock pin, back to ports and register outputs
proc ndft::clock_cone_insts {clock_nets} {
  set found [dict create]
  set seen [dict create]
  set pending $clock_nets
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [dict get [master_info [$inst getMaster]] kind]
      if {$kind in {ff latch macro}} {
        continue
      }
      dict set found [$inst getName] $inst
      foreach input [signal_iterms $inst] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# instances between a port and the first sequential pin, forward from inputs and backward
# from outputs; kinds limits the cells walked through
proc ndft::port_path_insts {port direction kinds} {
  set found [dict create]
  set bterm [[block] findBTerm $port]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set kind [dict get [master_info [$inst getMaster]] kind]
      if {[is_sequential $kind] || $kind eq "macro" || $kind ni $kinds} {
        continue
      }
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        dict set found [$inst getName] $inst
        foreach output [signal_iterms $inst] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        dict set found [$inst getName] $inst
        foreach input [signal_iterms $inst] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

proc ndft::iterm_direction {iterm} {
  set type [$iterm getIoType]
  return [string tolower $type]
}

proc ndft::master_record {db name} {
  set master [$db findMaster $name]
  set cell [sta::find_liberty_cell $name]
  if {$master eq "NULL"} {
    return [json::write object width null height null area null in_library false]
  }
  set dbu [[$db getTech] getDbUnitsPerMicron]
  if {$cell ne "NULL"} {
    set area [get_property $cell area]
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [json::write object \
    width [$master getWidth] \
    height [$master getHeight] \
    area $area \
    in_library [expr {$cell ne "NULL" ? "true" : "false"}]]
}

proc ndft::liberty_files {} {
  set files {}
  set libraries [sta::liberty_library_iterator]
  while {[$libraries has_next]} {
    set library [$libraries next]
    set path [get_property $library filename]
    if {$path ni $files} {
      lappend files $path
    }
  }
  $libraries finish
  return $files
}

proc ndft::scan_view_json {stage} {
  set block [block]
  set db [ord::get_db]
  set scan_ports [constraint set_scan_ports]
  set port_names [port_names]
  set fingerprint [fingerprint]

  # sequentials with their clock arrivals
  set sequentials {}
  set named_nets [dict create]
  set named_masters [dict create]
  set clock_nets {}
  foreach inst [by_name [$block getInsts]] {
    set master [$inst getMaster]
    set info [master_info $master]
    if {![is_sequential [dict get $info kind]]} {
      continue
    }
    dict set named_masters [$master getName] 1
    set pins {}
    set clock_iterm ""
    foreach iterm [signal_iterms $inst] {
      set net [net_name $iterm]
      set pin [[$iterm getMTerm] getName]
      lappend pins $pin [json_string_or_null $net]
      if {$net ne ""} {
        dict set named_nets $net 1
      }
      if {$pin eq [dict get $info clock_pin]} {
        set clock_iterm $iterm
      }
    }
    set arrival null
    if {$clock_iterm ne ""} {
      set arrival [view_arrival [sta_pin $clock_iterm]]
      if {[$clock_iterm getNet] ne "NULL"} {
        lappend clock_nets [$clock_iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    lappend sequentials [json::write object \
      name [json_string [$inst getName]] \
      master [json_string [$master getName]] \
      kind [json_string [dict get $info kind]] \
      vt [json_string_or_null [vt_flavour [$master getName]]] \
      location [json::write array $x $y] \
      orientation [json_string [$inst getOrient]] \
      status [json_string [$inst getPlacementStatus]] \
      dont_touch [expr {[$inst isDoNotTouch] ? "true" : "false"}] \
      clock_pin [json_string_or_null [dict get $info clock_pin]] \
      pins [json::write object {*}$pins] \
      arrival $arrival]
  }

  # cells in the clock cones and on the scan port paths
  set cell_insts [clock_cone_insts $clock_nets]
  set any_cell {buffer inverter comb none}
  foreach port [match_names [dict get $scan_ports scan_in] $port_names] {
    set cell_insts [dict merge $cell_insts [port_path_insts $port forward $any_cell]]
  }
  foreach port [match_names [dict get $scan_ports scan_out] $port_names] {
    set cell_insts [dict merge $cell_insts [port_path_insts $port backward $any_cell]]
  }
  set held_ports [list [dict get $scan_ports scan_enable]]
  if {[has_constraint set_test_mode]} {
    lappend held_ports [dict get [constraint set_test_mode] port]
  }
  foreach port $held_ports {
    if {$port in $port_names} {
      set cell_insts [dict merge $cell_insts [port_path_insts $port forward {buffer inverter}]]
    }
  }
  set cells {}
  foreach name [lsort [dict keys $cell_insts]] {
    set inst [dict get $cell_insts $name]
    set master [$inst getMaster]
    dict set named_masters [$master getName] 1
    set pins {}
    foreach iterm [signal_iterms $inst] {
      set net [net_name $iterm]
      if {$net ne ""} {
        dict set named_nets $net 1
      }
      lappend pins [[$iterm getMTerm] getName] [json::write object \
        direction [json_string [iterm_direction $iterm]] \
        net [json_string_or_null $net] \
        value [json_string [logic_value [sta_pin $iterm]]]]
    }
    lappend cells $name [json::write object \
      master [json_string [$master getName]] \
      kind [json_string [dict get [master_info $master] kind]] \
      pins [json::write object {*}$pins]]
  }

  # drivers and loads of every named net
  set drivers {}
  foreach name [lsort [dict keys $named_nets]] {
    set net [$block findNet $name]
    set driver null
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [json::write object inst [json_string [$inst getName]] \
        pin [json_string [[$iterm getMTerm] getName]] \
        master [json_string [[$inst getMaster] getName]]]
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [json::write object port [json_string [$bterm getName]]]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    lappend drivers $name [json::write object driver $driver loads [json::write array {*}$loads]]
  }

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [json::write object \
        name [json_string [$inst getName]] \
        master [json_string [[$inst getMaster] getName]] \
        box [json_box [$inst getBBox]]]
    }
  }

  # masters used above or named by the constraints
  set constraint_masters {}
  foreach command {set_buffer_cell} {
    if {[has_constraint $command]} {
      lappend constraint_masters [constraint $command]
    }
  }
  if {[has_constraint set_lockup_cells]} {
    lappend constraint_masters {*}[dict values [constraint set_lockup_cells]]
  }
  set patterns [dict keys [constraint set_scan_cell]]
  if {[has_constraint set_hold_cells]} {
    lappend patterns [constraint set_hold_cells]
  }
  set library_masters {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      lappend library_masters [$master getName]
    }
  }
  foreach pattern $patterns {
    lappend constraint_masters {*}[match_names $pattern $library_masters]
  }
  foreach name $constraint_masters {
    dict set named_masters $name 1
  }
  set masters {}
  foreach name [lsort [dict keys $named_masters]] {
    lappend masters $name [master_record $db $name]
  }

  return [json::write object \
    format [json_string ndft-scan-view] \
    version 1 \
    design [json_string [$block getName]] \
    stage [json_string $stage] \
    dbu_per_micron [$block getDbUnitsPerMicron] \
    input [json_string $fingerprint] \
    scenes [json::write array {*}[lmap scene [sta::scenes] {json_string $scene}]] \
    die [json_box [$block getDieArea]] \
    core [json_box [$block getCoreArea]] \
    rows [view_rows $block] \
    macros [json::write array {*}$macros] \
    ports [view_ports $block] \
    liberty [json::write array {*}[lmap path [liberty_files] {json_string $path}]] \
    constraints [constraints_json] \
    sequentials [json::write array {*}$sequentials] \
    drivers [json::write object {*}$drivers] \
    cells [json::write object {*}$cells] \
    masters [json::write object {*}$masters]]
}

proc ndft::write_scan_view {path args} {
  set options [parse_options write_scan_view $args {stage} {}]
  set stage place
  if {[dict exists $options stage]} {
    set stage [dict get $options stage]
  }
  if {$stage ni {place cts route}} {
    fail 105 "write_scan_view: stage '$stage' is not one of place, cts and route"
  }
  check_constraints
  with_shift_session $stage {
    set text [scan_view_json $stage]
  }
  write_file $path "$text\n"
  return $path
}

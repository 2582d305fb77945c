# scan_replace does not serve asap7, so plain flops are swapped to their scan twins here:
# DFFHQN to SDFH and DFFLQN to SDFL, same drive and flavour, SI tied low and SE on the scan enable port.
# Synchronizer stages and dont-touch flops stay as they are.

proc ::scan_swap_replace {block inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

proc ::scan_swap_matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set block [ord::get_db_block]

set synchronizers [expr {[info exists ::env(SYNCHRONIZER_FLOPS)] ? $::env(SYNCHRONIZER_FLOPS) : {}}]
set dont_touch [expr {[info exists ::env(DONT_TOUCH_FLOPS)] ? $::env(DONT_TOUCH_FLOPS) : {}}]

# scan enable and a shared tie for the scan inputs
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan enable port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]

lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_in_tie]
[$tie findITerm $tie_pin] connect $tie_net

# swap
set swapped 0
set kept {}
set matched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx4_} $master]} {
    utl::error FLW 911 "$name is a $master, which has no scan twin of the same polarity; keep DFF\[HL\]Qx4 in DONT_USE_CELLS"
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    continue
  }
  if {[::scan_swap_matches $name $synchronizers]} {
    lappend kept $name
    continue
  }
  if {[::scan_swap_matches $name $dont_touch]} {
    continue
  }
  set twin_master [$db findMaster SDF${edge}${drive}_${flavour}]
  if {$twin_master eq "NULL"} {
    utl::error FLW 912 "no scan twin SDF${edge}${drive}_${flavour} for $name"
  }
  set twin [::scan_swap_replace $block $inst $twin_master]
  [$twin findITerm SI] connect $tie_net
  [$twin findITerm SE] connect $enable_net
  incr swapped
}
utl::info FLW 913 "swapped $swapped flops to scan flops, kept [llength $kept] synchronizer stages as they are"
foreach pattern $synchronizers {
  if {![llength [lsearch -all -glob $kept $pattern]]} {
    utl::error FLW 914 "synchronizer pattern $pattern matches no flop"
  }
}

# one tie cell for each load, as the flow does for its own ties
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_pin

# PRE_GLOBAL_PLACE_TCL of a placement seed (FLOW_PLACE_SEED): OpenROAD's global placer takes no seed, so the
# start of its Nesterov placement is perturbed instead. The initial placement is made here with the flow's own
# settings, every movable standard cell is then moved by a random offset of up to FLOW_PLACE_JITTER um in x and
# y (Tcl's rand() seeded with the seed), and the flow's global placement starts from there
# (-skip_initial_place, without the flow's centring). The committed seed does not use this hook.
set seed $::env(FLOW_PLACE_SEED)
set jitter [expr {[info exists ::env(FLOW_PLACE_JITTER)] ? $::env(FLOW_PLACE_JITTER) : 10.0}]
if {![string is integer -strict $seed] || $seed < 1} {
  utl::error FLW 940 "FLOW_PLACE_SEED must be a positive integer, not '$seed'"
}

global_placement -skip_nesterov_place -force_center_initial_place \
  -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set span [expr {round($jitter * $dbu)}]
expr {srand($seed)}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {$x + round((2.0 * rand() - 1.0) * $span)}]
  set y [expr {$y + round((2.0 * rand() - 1.0) * $span)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
# the placer keeps the netlist and locations it read at its first call: drop them, so that the flow's own call
# reads the moved cells from the database
gpl::replace_reset_cmd
utl::info FLW 941 "placement seed $seed: $moved cells moved by up to $jitter um from the initial placement"
# the flow always asks for -force_center_initial_place, which puts every cell back at the centre even when the
# initial placement is skipped: take it out of the flow's call
if {[llength [info commands ::flow_global_placement]] == 0} {
  rename ::global_placement ::flow_global_placement
  proc ::global_placement {args} {
    set args [lsearch -all -inline -not -exact $args -force_center_initial_place]
    return [uplevel 1 [list ::flow_global_placement {*}$args -skip_initial_place]]
  }
}

# global_connect skips dont_touch instances, so the dont-touch flops are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 917 "supply pins of [llength $held] dont_touch instances connected"

# the flow's own check of the grid waits for the final report, so a macro left off the grid is caught here;
# the standard cells are not placed yet
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

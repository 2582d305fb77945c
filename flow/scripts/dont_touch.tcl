# dont-touch flops named by the RTL's keep registers, set before the floorplan's dead-logic sweep, which
# would remove a spare register that feeds nothing; a port or the scan enable must not drive them directly,
# or buffer_ports fails on them (RSZ-3006)
set block [ord::get_db_block]
foreach pattern $::env(DONT_TOUCH_FLOPS) {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 915 "dont-touch pattern $pattern matches no instance"
  }
  utl::info FLW 916 "dont_touch on $count instances matching $pattern"
}

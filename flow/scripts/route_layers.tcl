# routing layers for the tool's post-route repair, from the platform's own script with the platform's layer
# settings, since the repair runs outside the flow's environment
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source $flow_home/platforms/asap7/fastroute.tcl

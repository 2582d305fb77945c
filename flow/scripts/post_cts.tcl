proc ::flow_tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$iterm getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc ::flow_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]

# SRAM clock pins onto the nearest leaf of the register tree that their clock fed
foreach {name root_name} $::flow_sram_clocks {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set sram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach leaf [::flow_tree_leaves [$block findNet $root_name]] {
    set location [::flow_driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [$block findNet $root_name]
  }
  $clock_pin connect $best
  utl::info FLW 931 "$name clock on [$best getName]"
}

foreach name $::flow_dont_touch {
  [$block findInst $name] setDoNotTouch 1
}

# constraints again now that the tree is built, so that port budgets refer to the registers' mean arrival;
# then the repair that SKIP_CTS_REPAIR_TIMING held back
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

utl::push_metrics_stage "cts__{}__post_repair"
report_worst_slack_metric
report_worst_slack_metric -hold
report_tns_metric
report_tns_metric -hold
report_design_area_metrics
utl::pop_metrics_stage
report_worst_slack -max
report_worst_slack -min

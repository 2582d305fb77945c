# the stock report reads the extraction once; read it for each corner, which is what signoff's timing
# matches, and keep a copy under each corner's name
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  file copy -force $spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach {check path_delay} {setup max hold min} {
    set slack [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $path_delay]
    puts $report [format "%-5s %-5s worst %10.2f total %12.2f" $corner $check \
      [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
    utl::metric_float "timing__${check}__ws__$corner" [sta::time_sta_ui $slack]
  }
}
close $report

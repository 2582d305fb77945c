set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(NDFT_SOBUF_TOP)
set here [file dirname [file normalize [info script]]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $here/[string map {sobuf_ ""} $top].v
link_design $top

initialize_floorplan -die_area {0 0 200 20} -core_area {1.08 1.08 198.92 18.92} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# pin centres in um; the scan ports of sobuf_stitch all lie on the right edge, far from its flops
set ports {
  sobuf_stitch {
    scan_in[0] {200 6.6} scan_in[1] {200 12.0} scan_out[0] {200 3.9} scan_out[1] {200 14.7}
    clk {90 0} test_clk {92 0} test_mode {94 0} scan_en {96 0} din {98 0} dout {102 0}
  }
  sobuf_reorder {
    scan_in[0] {0 3.9} scan_in[1] {0 14.7} scan_out[0] {200 3.9} scan_out[1] {200 14.7}
    clk {90 0} test_clk {92 0} test_mode {94 0} scan_en {96 0} din[0] {98 0} din[1] {100 0}
    dout[0] {102 0} dout[1] {104 0}
  }
}
foreach {name location} [dict get $ports $top] {
  set layer [expr {[lindex $location 1] == 0 ? "M5" : "M4"}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size {0.072 0.072} -force_to_die_boundary
}

# origins in um and rows; cells abut the flops where a buffer beside them must be legalized
set placements {
  sobuf_stitch {
    u_tm_inv {100 30} u_clk_mux {102 30}
    r0 {6 10} r1 {7.35 10} r2 {8.7 10} r3 {10.05 10} u_tie_si {11.4 10}
    r4 {6 50} r5 {7.35 50} r6 {8.7 50} r7 {10.05 50} u_dout {11.4 50}
    u_tie_so0 {195 10} u_tie_so1 {194 50} u_so1_buf {196 50}
  }
  sobuf_reorder {
    u_tm_inv {100 30} u_clk_mux {102 30} u_dout0 {91.35 10} u_dout1 {120 50}
    ndft_sibuf_0 {1.08 10} a0 {10 10} a1 {30 10} a2 {50 10} a3 {70 10} a4 {90 10} ndft_sobuf_0 {31.35 10}
    ndft_sibuf_1 {1.08 50} b0 {10 50} b1 {30 50} b2 {50 50} b3 {70 50} b4 {90 50} ndft_sobuf_1 {91.35 50}
  }
}
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach {name where} [dict get $placements $top] {
  lassign $where x row
  set inst [$block findInst $name]
  set x [expr {round($x * $dbu)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] has no place in build.tcl"
  }
}
detailed_placement
check_placement

write_db $::env(NDFT_SOBUF_DB)

source /opt/signoff/sdc.tcl

# mode: func and shift come from signoff, the flow leaves the test pins free (FLOW_SDC_MODE=flow) or holds
# them functional (func)
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
  set mode $::env(FLOW_SDC_MODE)
}
set config [expr {[info exists ::env(L2_CONFIG)] ? $::env(L2_CONFIG) : "full"}]

# slice_clk is set near the limit found at the first placement, which the half-cycle paths into the falling-edge
# data arrays, fill buffers and victim capture set (-351 ps at 1,250 ps, the full-cycle paths -31 ps)
set slice_period [dict get {full 1900 reduced 1900} $config]
set test_period 10000

# clocks
create_clock -name slice_clk -period $slice_period [get_ports slice_clk]
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test pins
switch $mode {
  func {
    # functional mode: the clock mux selects slice_clk, the scan muxes the functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: test_clk reaches every register through the mux and the scan muxes select the chains
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    # test_clk and slice_clk meet only in the clock mux, which selects one of them
    set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks slice_clk]
    # test_mode is static while the block runs, in either mode
    set_false_path -from [get_ports test_mode]
  }
  default {
    error "unknown mode $mode"
  }
}

# derates, 10% on the SRAMs, which have typical views only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x21}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x21}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# the ports whose clock is stopped in the mode are bounded to one slice_clk period
set bound $slice_period

# core side and memory side, both on slice_clk; the memory drives and samples at rising edges and the slice's
# memory port at falling edges, which the flops' own edges give
set slice_inputs [get_ports {req_valid req_write req_addr* req_wdata* req_strb* req_id* rsp_ready \
  mem_req_ready mem_rsp_valid mem_rsp_write mem_rsp_tag* mem_rsp_rdata*}]
set slice_outputs [get_ports {req_ready rsp_valid rsp_id* rsp_rdata* \
  mem_req_valid mem_req_write mem_req_addr* mem_req_tag* mem_req_wdata* mem_rsp_ready}]
if {$mode ne "shift"} {
  set slice_reference [at_mean_arrival slice_clk]
  set_input_delay {*}$slice_reference -max [expr {0.30 * $slice_period}] $slice_inputs
  set_input_delay {*}$slice_reference -min [expr {0.05 * $slice_period}] $slice_inputs
  set_output_delay {*}$slice_reference -max [expr {0.30 * $slice_period}] $slice_outputs
  set_output_delay {*}$slice_reference -min 0 $slice_outputs
} else {
  # shift mode: slice_clk stops at its mux and the scan muxes ignore the functional ports
  set_max_delay $bound -ignore_clock_latency -from $slice_inputs
  set_max_delay $bound -ignore_clock_latency -to $slice_outputs
  set_false_path -hold -from $slice_inputs
  set_false_path -hold -to $slice_outputs
}

# scan interface on test_clk
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set test_reference [at_mean_arrival test_clk]
set_input_delay {*}$test_reference -max [expr {0.30 * $test_period}] [get_ports scan_en]
set_input_delay {*}$test_reference -min [expr {0.01 * $test_period}] [get_ports scan_en]
if {$mode ne "func"} {
  set_input_delay {*}$test_reference -max [expr {0.30 * $test_period}] $scan_inputs
  set_input_delay {*}$test_reference -min [expr {0.01 * $test_period}] $scan_inputs
  set_output_delay {*}$test_reference -max [expr {0.30 * $test_period}] $scan_outputs
  set_output_delay {*}$test_reference -min 0 $scan_outputs
} else {
  # functional mode: test_clk stops at the mux and the scan muxes ignore the chains
  set_max_delay $bound -ignore_clock_latency -from $scan_inputs
  set_max_delay $bound -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}

# asynchronous reset into its synchronizer, and through the test-mode bypass
set reset_ports [get_ports slice_rst_n]
set_max_delay $bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

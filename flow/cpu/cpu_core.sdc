source /opt/signoff/sdc.tcl

# mode: func and shift come from signoff, the flow leaves the test pins free (FLOW_SDC_MODE=flow) or holds
# them functional (func)
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
  set mode $::env(FLOW_SDC_MODE)
}
set config [expr {[info exists ::env(CPU_CONFIG)] ? $::env(CPU_CONFIG) : "full"}]

# core_clk is set near the limit found at placement, for each configuration
set core_period [dict get {full 1250 reduced 1000 drop 1250} $config]
set bus_period 2000
set test_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test pins
switch $mode {
  func {
    # functional mode: the clock muxes select core_clk and bus_clk, the scan muxes the functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: test_clk reaches every register through both muxes and the scan muxes select the chains
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
    # test_clk and the functional clocks meet only in the clock muxes, which select one of them
    set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {core_clk bus_clk}]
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

# the clock-domain crossings and the ports whose clock is stopped in the mode are bounded to one core_clk
# period, within which every bit of a Gray pointer settles before the next edge of either clock
set bound $core_period

# bus interface on bus_clk, launched and sampled on the falling edge inside for half a cycle of margin
set bus_inputs [get_ports {bus_req_ready bus_rsp_valid bus_rsp_rdata*}]
set bus_outputs [get_ports {bus_req_valid bus_req_write bus_req_addr* bus_req_wdata* bus_req_strb* bus_rsp_ready}]
if {$mode ne "shift"} {
  set bus_reference [at_mean_arrival bus_clk]
  set_input_delay {*}$bus_reference -max [expr {0.30 * $bus_period}] $bus_inputs
  set_input_delay {*}$bus_reference -min [expr {0.05 * $bus_period}] $bus_inputs
  set_output_delay {*}$bus_reference -max [expr {0.30 * $bus_period}] $bus_outputs
  set_output_delay {*}$bus_reference -min 0 $bus_outputs
} else {
  # shift mode: bus_clk stops at its mux and the scan muxes ignore the bus ports
  set_max_delay $bound -ignore_clock_latency -from $bus_inputs
  set_max_delay $bound -ignore_clock_latency -to $bus_outputs
  set_false_path -hold -from $bus_inputs
  set_false_path -hold -to $bus_outputs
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
  # functional mode: test_clk stops at the muxes and the scan muxes ignore the chains
  set_max_delay $bound -ignore_clock_latency -from $scan_inputs
  set_max_delay $bound -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}

# crossings through the request and response FIFOs: Gray pointers into two-flop synchronizers, and the
# FIFO words that the synchronized pointers qualify
set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_max_delay $bound -ignore_clock_latency -from [get_clocks bus_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks bus_clk] -to [get_clocks core_clk]

# asynchronous resets into their synchronizers, and through the test-mode bypass
set reset_ports [get_ports {core_rst_n bus_rst_n}]
set_max_delay $bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

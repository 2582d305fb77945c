source /opt/signoff/sdc.tcl

# mode: func and shift come from signoff, the flow leaves the test pins free
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(FLOW_SDC_MODE)]} {
  set mode $::env(FLOW_SDC_MODE)
}

set core_period 500
set bus_period 1000
set test_period 10000

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test pins
switch $mode {
  func {
    # functional mode: clock muxes select the functional clocks, scan muxes the functional data
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: test_clk reaches every register and the scan muxes select the chain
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

# derates, 10% on the SRAM, which has a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x21]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# crossings between core_clk and bus_clk, and ports whose clock is not running in the mode, are bounded to
# one core_clk period; for the crossings, this lets the transfer word settle before its toggle is seen
set bound $core_period

# core_clk interface
set core_inputs [get_ports {in_valid in_data* in_select*}]
set core_outputs [get_ports {out_data* out_parity}]
if {$mode ne "shift"} {
  set core_reference [at_mean_arrival core_clk]
  set_input_delay {*}$core_reference -max [expr {0.30 * $core_period}] $core_inputs
  set_input_delay {*}$core_reference -min [expr {0.05 * $core_period}] $core_inputs
  set_output_delay {*}$core_reference -max [expr {0.30 * $core_period}] $core_outputs
  set_output_delay {*}$core_reference -min 0 $core_outputs
}

# bus_clk interface, launched and captured on the falling edge inside
set bus_inputs [get_ports {bus_rdata*}]
set bus_outputs [get_ports {bus_wdata* bus_strobe}]
if {$mode ne "shift"} {
  set bus_reference [at_mean_arrival bus_clk]
  set_input_delay {*}$bus_reference -max [expr {0.30 * $bus_period}] $bus_inputs
  set_input_delay {*}$bus_reference -min [expr {0.05 * $bus_period}] $bus_inputs
  set_output_delay {*}$bus_reference -max [expr {0.30 * $bus_period}] $bus_outputs
  set_output_delay {*}$bus_reference -min 0 $bus_outputs
}

# functional ports in shift mode, where their clocks stop at the muxes and the scan muxes ignore them
if {$mode eq "shift"} {
  set_max_delay $bound -ignore_clock_latency -from [concat $core_inputs $bus_inputs]
  set_max_delay $bound -ignore_clock_latency -to [concat $core_outputs $bus_outputs]
  set_false_path -hold -from [concat $core_inputs $bus_inputs]
  set_false_path -hold -to [concat $core_outputs $bus_outputs]
}

# test_clk interface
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
}

# scan ports in functional mode, where test_clk stops at the muxes and the scan muxes ignore the chains
if {$mode eq "func"} {
  set_max_delay $bound -ignore_clock_latency -from $scan_inputs
  set_max_delay $bound -ignore_clock_latency -to $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to $scan_outputs
}

# the toggle into its two-flop synchronizer and the word it qualifies
set_max_delay $bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bus_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bus_clk]

# asynchronous resets into their synchronizers, and through the test-mode bypass
set reset_ports [get_ports {core_rst_n bus_rst_n}]
set_max_delay $bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

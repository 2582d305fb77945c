# scan constraints of the L2 cache slice, for ndft

ndft::set_chain_count 8
ndft::set_shift_period 10.0
ndft::set_scan_ports -scan_in scan_in* -scan_out scan_out* -scan_enable scan_en
ndft::set_test_clock -port test_clk -waveform {2.5 7.5}
ndft::set_test_mode -port test_mode -value 1
ndft::set_test_setup {slice_rst_n 1}

# cells
ndft::set_clock_gate_test_pin SE
ndft::set_scan_cell -masters SDFH* -scan_in SI -scan_enable SE -output QN
ndft::set_scan_cell -masters SDFL* -scan_in SI -scan_enable SE -output QN
ndft::set_lockup_cells -low DLLx1_ASAP7_75t_R -high DHLx1_ASAP7_75t_R
ndft::set_buffer_cell BUFx2_ASAP7_75t_R

# the dont-touch spares stay off the chains
ndft::set_dont_touch_policy exclude

# shift-hold repair after CTS and routing
ndft::set_hold_cells {HB*_ASAP7_75t_* BUFx2_ASAP7_75t_*}
ndft::set_hold_margin 0.01

ndft::set_chain_count 2
ndft::set_shift_period 10.0
ndft::set_scan_ports -scan_in {scan_in*} -scan_out {scan_out*} -scan_enable scan_en

# shift clock and test pins
ndft::set_test_clock -port test_clk -waveform {2.5 7.5}
ndft::set_test_mode -port test_mode -value 1
ndft::set_test_setup {rst_n 1}
ndft::set_clock_gate_test_pin SE

# cells
ndft::set_scan_cell -masters {SDFH* SDFL*} -scan_in SI -scan_enable SE -output QN
ndft::set_lockup_cells -low DLLx1_ASAP7_75t_R -high DHLx1_ASAP7_75t_R
ndft::set_buffer_cell BUFx2_ASAP7_75t_R
ndft::exclude -instances a0 -reason "asynchronous reset"

ndft::set_chain_count 2
ndft::set_shift_period 10.0
ndft::set_test_clock -port test_clk -waveform {2.5 7.5}
ndft::set_scan_ports -scan_in scan_in* -scan_out scan_out* -scan_enable scan_en
ndft::set_test_mode -port test_mode -value 1
ndft::set_clock_gate_test_pin SE
ndft::set_scan_cell -masters SDF* -scan_in SI -scan_enable SE -output QN
ndft::set_lockup_cells -low DLLx1_ASAP7_75t_R -high DHLx1_ASAP7_75t_R
ndft::set_buffer_cell BUFx2_ASAP7_75t_R
ndft::set_hold_margin 0.02

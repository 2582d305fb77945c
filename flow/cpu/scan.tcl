# scan constraints of the CPU core, for ndft

ndft::set_chain_count 16
ndft::set_shift_period 10.0
ndft::set_scan_ports -scan_in scan_in* -scan_out scan_out* -scan_enable scan_en
ndft::set_test_clock -port test_clk -waveform {2.5 7.5}
ndft::set_test_mode -port test_mode -value 1
ndft::set_test_setup {core_rst_n 1 bus_rst_n 1}

# cells
ndft::set_clock_gate_test_pin SE
ndft::set_scan_cell -masters SDFH* -scan_in SI -scan_enable SE -output QN
ndft::set_scan_cell -masters SDFL* -scan_in SI -scan_enable SE -output QN
ndft::set_lockup_cells -low DLLx1_ASAP7_75t_R -high DHLx1_ASAP7_75t_R
ndft::set_buffer_cell BUFx2_ASAP7_75t_R

# flops left off: the FIFO pointers' and the core-domain resets' synchronizer stages and the dont-touch spares
ndft::set_synchronizer -instances {*.u_sync_rptr.* *.u_sync_wptr.* u_core_reset_sync.* u_link_reset_sync.*}
ndft::set_dont_touch_policy exclude

# shift-hold repair after CTS and routing
ndft::set_hold_cells {HB*_ASAP7_75t_* BUFx2_ASAP7_75t_*}
ndft::set_hold_margin 0.01

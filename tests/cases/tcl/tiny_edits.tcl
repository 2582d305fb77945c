ndft::cl::add_inst ndft_lockup_0_0 DLLx1_ASAP7_75t_R 3024 1080 R0
ndft::cl::add_net ndft_net_ndft_lockup_0_0
ndft::cl::disconnect f0 SI
ndft::cl::connect f0 SI scan_in[0]
ndft::cl::connect ndft_lockup_0_0 CLK core_clk
ndft::cl::connect ndft_lockup_0_0 D f0_qn
ndft::cl::connect ndft_lockup_0_0 Q ndft_net_ndft_lockup_0_0
ndft::cl::disconnect r0 SI
ndft::cl::connect r0 SI ndft_net_ndft_lockup_0_0
ndft::cl::disconnect r1 SI
ndft::cl::connect r1 SI r0_qn
ndft::cl::disconnect u_tie_so0 L
ndft::cl::remove_inst u_tie_so0
ndft::cl::add_inst ndft_sobuf_0 BUFx2_ASAP7_75t_R 7290 1620 R0
ndft::cl::connect ndft_sobuf_0 A r1_qn
ndft::cl::connect ndft_sobuf_0 Y scan_out[0]
ndft::cl::disconnect g0 SI
ndft::cl::connect g0 SI scan_in[1]
ndft::cl::disconnect g1 SI
ndft::cl::connect g1 SI g0_qn
ndft::cl::add_inst ndft_lockup_1_0 DLLx1_ASAP7_75t_R 6372 1080 R0
ndft::cl::add_net ndft_net_ndft_lockup_1_0
ndft::cl::connect ndft_lockup_1_0 CLK gated_clk
ndft::cl::connect ndft_lockup_1_0 D g1_qn
ndft::cl::connect ndft_lockup_1_0 Q ndft_net_ndft_lockup_1_0
ndft::cl::disconnect k0 SI
ndft::cl::connect k0 SI ndft_net_ndft_lockup_1_0
ndft::cl::disconnect u_so1_buf A
ndft::cl::connect u_so1_buf A k0_qn
ndft::cl::disconnect u_tie_so1 L
ndft::cl::remove_inst u_tie_so1
ndft::cl::remove_net so_tied

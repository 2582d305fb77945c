module trace_cross (bus_clk, core_clk, test_clk, test_mode, scan_en, rst_n, en, din, scan_in, scan_out, dout);
  input bus_clk;
  input core_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input rst_n;
  input en;
  input [1:0] din;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [1:0] dout;

  wire tm_n, clk_core, clk_core_buf, clk_gated, clk_bus, clk_bus_n, se_buf, si1, tie_hi;
  wire b_f0_qn, b_n0_qn, c_r0_qn, c_r0_q, c_r1_qn, c_g0_qn, a0_qn;
  wire b_f1_qn, c_f0_qn, c_r2_qn, b_r0_qn, b_r1_qn;
  wire func0, func1;
  wire ndft_net_ndft_lockup_0_0, ndft_net_ndft_lockup_1_0, ndft_net_ndft_lockup_1_1, ndft_net_ndft_lockup_1_2;

  // test clock muxes, a clock gate and a clock inverter
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x2_ASAP7_75t_R u_core_mux (.A1(core_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(clk_core));
  AO22x2_ASAP7_75t_R u_bus_mux (.A1(bus_clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(clk_bus));
  BUFx2_ASAP7_75t_R u_core_cbuf (.A(clk_core), .Y(clk_core_buf));
  ICGx1_ASAP7_75t_R u_core_icg (.CLK(clk_core), .ENA(en), .SE(scan_en), .GCLK(clk_gated));
  INVx1_ASAP7_75t_L u_bus_cinv (.A(clk_bus), .Y(clk_bus_n));
  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se_buf));

  // chain 0: bus falling, then core rising
  SDFLx1_ASAP7_75t_R b_f0 (.CLK(clk_bus), .D(din[0]), .SE(scan_en), .SI(scan_in[0]), .QN(b_f0_qn));
  SDFHx1_ASAP7_75t_R b_n0 (.CLK(clk_bus_n), .D(b_f0_qn), .SE(scan_en), .SI(b_f0_qn), .QN(b_n0_qn));
  DHLx1_ASAP7_75t_R ndft_lockup_0_0 (.CLK(clk_bus_n), .D(b_n0_qn), .Q(ndft_net_ndft_lockup_0_0));
  SDFHx1_ASAP7_75t_R c_r0 (.CLK(clk_core_buf), .D(func0), .SE(scan_en), .SI(ndft_net_ndft_lockup_0_0), .QN(c_r0_qn));
  INVx1_ASAP7_75t_R u_path_inv (.A(c_r0_qn), .Y(c_r0_q));
  SDFHx1_ASAP7_75t_SL c_r1 (.CLK(clk_core_buf), .D(c_r0_q), .SE(scan_en), .SI(c_r0_q), .QN(c_r1_qn));
  SDFHx1_ASAP7_75t_R c_g0 (.CLK(clk_gated), .D(func1), .SE(scan_en), .SI(c_r1_qn), .QN(c_g0_qn));
  BUFx2_ASAP7_75t_R u_so0_buf (.A(c_g0_qn), .Y(scan_out[0]));

  // chain 1: bus falling, core falling, core rising, bus rising
  BUFx2_ASAP7_75t_R u_si1_buf (.A(scan_in[1]), .Y(si1));
  SDFLx1_ASAP7_75t_R b_f1 (.CLK(clk_bus), .D(din[1]), .SE(se_buf), .SI(si1), .QN(b_f1_qn));
  DHLx1_ASAP7_75t_R ndft_lockup_1_0 (.CLK(clk_bus), .D(b_f1_qn), .Q(ndft_net_ndft_lockup_1_0));
  SDFLx1_ASAP7_75t_R c_f0 (.CLK(clk_core), .D(b_f1_qn), .SE(se_buf), .SI(ndft_net_ndft_lockup_1_0), .QN(c_f0_qn));
  DLLx1_ASAP7_75t_R ndft_lockup_1_1 (.CLK(clk_core), .D(c_f0_qn), .Q(ndft_net_ndft_lockup_1_1));
  SDFHx1_ASAP7_75t_R c_r2 (.CLK(clk_core_buf), .D(c_f0_qn), .SE(se_buf), .SI(ndft_net_ndft_lockup_1_1), .QN(c_r2_qn));
  DLLx1_ASAP7_75t_R ndft_lockup_1_2 (.CLK(clk_core_buf), .D(c_r2_qn), .Q(ndft_net_ndft_lockup_1_2));
  SDFHx1_ASAP7_75t_R b_r0 (.CLK(clk_bus), .D(c_r2_qn), .SE(se_buf), .SI(ndft_net_ndft_lockup_1_2), .QN(b_r0_qn));
  SDFHx1_ASAP7_75t_R b_r1 (.CLK(clk_bus), .D(b_r0_qn), .SE(se_buf), .SI(b_r0_qn), .QN(b_r1_qn));
  SDFHx1_ASAP7_75t_R b_r2 (.CLK(clk_bus), .D(b_r1_qn), .SE(se_buf), .SI(b_r1_qn), .QN(scan_out[1]));

  // functional logic, and a flop without a scan twin
  NAND2xp5_ASAP7_75t_R u_func0 (.A(b_n0_qn), .B(rst_n), .Y(func0));
  NAND2xp5_ASAP7_75t_R u_func1 (.A(c_r1_qn), .B(din[1]), .Y(func1));
  TIEHIx1_ASAP7_75t_R u_tie_hi (.H(tie_hi));
  DFFASRHQNx1_ASAP7_75t_R a0 (.CLK(clk_core), .D(func1), .RESETN(rst_n), .SETN(tie_hi), .QN(a0_qn));
  NAND2xp5_ASAP7_75t_R u_dout0 (.A(c_g0_qn), .B(a0_qn), .Y(dout[0]));
  NAND2xp5_ASAP7_75t_R u_dout1 (.A(scan_out[1]), .B(rst_n), .Y(dout[1]));
endmodule

module fp_block (clk, scan_en, test_mode, scan_in, din, scan_out, dout);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input [1:0] din;
  output scan_out;
  output dout;

  wire se_buf, se_n, se_nn, tie_lo, se_float;
  wire f0_qn, lockup_q, hold_0, hold_1, hold_2, r0_qn, r1_qn, r2_qn, spare_qn, func0, func1;

  // scan enable: from the port, through a buffer, and through two inverters
  BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(se_buf));
  INVx1_ASAP7_75t_R u_se_inv0 (.A(scan_en), .Y(se_n));
  INVx1_ASAP7_75t_L u_se_inv1 (.A(se_n), .Y(se_nn));

  // chain: one falling-edge flop, a lockup latch, three rising-edge flops
  SDFLx1_ASAP7_75t_L f0 (.CLK(clk), .D(din[0]), .SE(scan_en), .SI(scan_in), .QN(f0_qn));
  DLLx1_ASAP7_75t_R ndft_lockup_0_0 (.CLK(clk), .D(f0_qn), .Q(lockup_q));
  HB1xp67_ASAP7_75t_R ndft_hold_1 (.A(lockup_q), .Y(hold_1));
  HB1xp67_ASAP7_75t_R ndft_hold_2 (.A(hold_1), .Y(hold_2));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(func0), .SE(se_buf), .SI(hold_2), .QN(r0_qn));
  HB1xp67_ASAP7_75t_R ndft_hold_0 (.A(r0_qn), .Y(hold_0));
  SDFHx2_ASAP7_75t_SL r1 (.CLK(clk), .D(r0_qn), .SE(se_nn), .SI(hold_0), .QN(r1_qn));
  SDFHx1_ASAP7_75t_L r2 (.CLK(clk), .D(func1), .SE(se_float), .SI(r1_qn), .QN(r2_qn));
  BUFx2_ASAP7_75t_R u_so_buf (.A(r2_qn), .Y(scan_out));

  // a flop left off the chain, with its scan input tied low
  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_lo));
  SDFHx1_ASAP7_75t_R spare (.CLK(clk), .D(din[1]), .SE(se_nn), .SI(tie_lo), .QN(spare_qn));

  // functional logic
  NAND2xp5_ASAP7_75t_R u_func0 (.A(f0_qn), .B(din[1]), .Y(func0));
  NAND2xp5_ASAP7_75t_R u_func1 (.A(r1_qn), .B(spare_qn), .Y(func1));
  AO21x1_ASAP7_75t_R u_dout (.A1(r2_qn), .A2(din[0]), .B(spare_qn), .Y(dout));
endmodule

module fp_block (clk, scan_en, test_mode, scan_in, din, scan_out, dout);
  input clk;
  input scan_en;
  input test_mode;
  input scan_in;
  input [1:0] din;
  output scan_out;
  output dout;

  wire r0_qn, r1_qn, func0;

  // plain flops only
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(din[0]), .QN(r0_qn));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(func0), .QN(r1_qn));
  NAND2xp5_ASAP7_75t_R u_func0 (.A(r0_qn), .B(din[1]), .Y(func0));
  BUFx2_ASAP7_75t_R u_so_buf (.A(scan_in), .Y(scan_out));
  AO21x1_ASAP7_75t_R u_dout (.A1(r1_qn), .A2(scan_en), .B(test_mode), .Y(dout));
endmodule

module sobuf_reorder (clk, test_clk, test_mode, scan_en, din, scan_in, scan_out, dout);
  input clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input [1:0] din;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output [1:0] dout;

  wire tm_n, core_clk, si0, si1;
  wire [4:0] a, b;

  // clock select
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_clk_mux (.A1(clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(core_clk));

  // chain 0 stitched as a0 a4 a3 a2 a1; the reorder ends it at a4
  BUFx2_ASAP7_75t_R ndft_sibuf_0 (.A(scan_in[0]), .Y(si0));
  SDFHx1_ASAP7_75t_R a0 (.CLK(core_clk), .D(din[0]), .SE(scan_en), .SI(si0), .QN(a[0]));
  SDFHx1_ASAP7_75t_R a1 (.CLK(core_clk), .D(a[0]), .SE(scan_en), .SI(a[2]), .QN(a[1]));
  SDFHx1_ASAP7_75t_R a2 (.CLK(core_clk), .D(a[1]), .SE(scan_en), .SI(a[3]), .QN(a[2]));
  SDFHx1_ASAP7_75t_R a3 (.CLK(core_clk), .D(a[2]), .SE(scan_en), .SI(a[4]), .QN(a[3]));
  SDFHx1_ASAP7_75t_R a4 (.CLK(core_clk), .D(a[3]), .SE(scan_en), .SI(a[0]), .QN(a[4]));
  BUFx2_ASAP7_75t_R ndft_sobuf_0 (.A(a[1]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R u_dout0 (.A(a[4]), .Y(dout[0]));

  // chain 1 stitched as b0 b2 b1 b3 b4; the reorder keeps b4 last
  BUFx2_ASAP7_75t_R ndft_sibuf_1 (.A(scan_in[1]), .Y(si1));
  SDFHx1_ASAP7_75t_R b0 (.CLK(core_clk), .D(din[1]), .SE(scan_en), .SI(si1), .QN(b[0]));
  SDFHx1_ASAP7_75t_R b1 (.CLK(core_clk), .D(b[0]), .SE(scan_en), .SI(b[2]), .QN(b[1]));
  SDFHx1_ASAP7_75t_R b2 (.CLK(core_clk), .D(b[1]), .SE(scan_en), .SI(b[0]), .QN(b[2]));
  SDFHx1_ASAP7_75t_R b3 (.CLK(core_clk), .D(b[2]), .SE(scan_en), .SI(b[1]), .QN(b[3]));
  SDFHx1_ASAP7_75t_R b4 (.CLK(core_clk), .D(b[3]), .SE(scan_en), .SI(b[3]), .QN(b[4]));
  BUFx2_ASAP7_75t_R ndft_sobuf_1 (.A(b[4]), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_dout1 (.A(b[4]), .Y(dout[1]));
endmodule

module sobuf_stitch (clk, test_clk, test_mode, scan_en, din, scan_in, scan_out, dout);
  input clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input din;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output dout;

  wire tm_n, core_clk, tie_si, so_tied;
  wire [7:0] q;

  // clock select
  INVx1_ASAP7_75t_R u_tm_inv (.A(test_mode), .Y(tm_n));
  AO22x1_ASAP7_75t_R u_clk_mux (.A1(clk), .A2(tm_n), .B1(test_clk), .B2(test_mode), .Y(core_clk));

  // scan ports as the flow left them
  TIELOx1_ASAP7_75t_R u_tie_si (.L(tie_si));
  TIELOx1_ASAP7_75t_R u_tie_so0 (.L(scan_out[0]));
  TIELOx1_ASAP7_75t_R u_tie_so1 (.L(so_tied));
  BUFx2_ASAP7_75t_R u_so1_buf (.A(so_tied), .Y(scan_out[1]));

  // shift register
  SDFHx1_ASAP7_75t_R r0 (.CLK(core_clk), .D(din), .SE(scan_en), .SI(tie_si), .QN(q[0]));
  SDFHx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(q[0]), .SE(scan_en), .SI(tie_si), .QN(q[1]));
  SDFHx1_ASAP7_75t_R r2 (.CLK(core_clk), .D(q[1]), .SE(scan_en), .SI(tie_si), .QN(q[2]));
  SDFHx1_ASAP7_75t_R r3 (.CLK(core_clk), .D(q[2]), .SE(scan_en), .SI(tie_si), .QN(q[3]));
  SDFHx1_ASAP7_75t_R r4 (.CLK(core_clk), .D(q[3]), .SE(scan_en), .SI(tie_si), .QN(q[4]));
  SDFHx1_ASAP7_75t_R r5 (.CLK(core_clk), .D(q[4]), .SE(scan_en), .SI(tie_si), .QN(q[5]));
  SDFHx1_ASAP7_75t_R r6 (.CLK(core_clk), .D(q[5]), .SE(scan_en), .SI(tie_si), .QN(q[6]));
  SDFHx1_ASAP7_75t_R r7 (.CLK(core_clk), .D(q[6]), .SE(scan_en), .SI(tie_si), .QN(q[7]));
  BUFx2_ASAP7_75t_R u_dout (.A(q[7]), .Y(dout));
endmodule

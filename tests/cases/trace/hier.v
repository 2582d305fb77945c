module clock_mux (
  input  functional_clk,
  input  test_clk,
  input  select_test,
  output clk
);
  wire select_functional;

  INVx1_ASAP7_75t_R u_inv (.A(select_test), .Y(select_functional));
  AO22x2_ASAP7_75t_R u_ao (.A1(functional_clk), .A2(select_functional), .B1(test_clk), .B2(select_test), .Y(clk));
endmodule

module shift_pair (clk, scan_en, si, data, so);
  input clk;
  input scan_en;
  input si;
  input [1:0] data;
  output so;
  wire [1:0] q;

  SDFHx1_ASAP7_75t_R \stage[0]  (.CLK(clk), .D(data[0]), .SE(scan_en), .SI(si), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \stage[1]  (.CLK(clk), .D(data[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  assign so = q[1];
endmodule

module trace_hier (bus_clk, core_clk, test_clk, test_mode, scan_en, din, scan_in, scan_out);
  input bus_clk;
  input core_clk;
  input test_clk;
  input test_mode;
  input scan_en;
  input [1:0] din;
  input scan_in;
  output scan_out;
  wire clk_core, clk_bus, bus_q, core_in, lockup_q;

  clock_mux u_core_clock (core_clk, test_clk, test_mode, clk_core);
  clock_mux u_bus_clock (.functional_clk(bus_clk), .test_clk(test_clk), .select_test(test_mode), .clk(clk_bus));

  // bus falling, lockup latch, core rising pair
  SDFLx1_ASAP7_75t_R \u_bus/edge_q (.CLK(clk_bus), .D(din[0]), .SE(scan_en), .SI(scan_in), .QN(bus_q));
  DLLx1_ASAP7_75t_R ndft_lockup_0_0 (.CLK(clk_bus), .D(bus_q), .Q(lockup_q));
  assign core_in = lockup_q;
  shift_pair u_core (.clk(clk_core), .scan_en(scan_en), .si(core_in), .data({din[1], bus_q}), .so(scan_out));
endmodule

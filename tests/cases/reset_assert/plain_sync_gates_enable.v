module plain_sync_gates_enable (clk, rst_n, valid, data_in, data_out, valid_out);
  input clk;
  input rst_n;
  input valid;
  input data_in;
  output data_out;
  output valid_out;

  wire stage1_qn, stage1_q, stage2_qn, reset_done;
  wire load, load_n, data_next, data_qn;
  wire valid_next, valid_qn;

  DFFHQNx1_ASAP7_75t_R sync_stage1 (.CLK(clk), .D(rst_n), .QN(stage1_qn));
  INVx1_ASAP7_75t_R sync_inverter1 (.A(stage1_qn), .Y(stage1_q));
  DFFHQNx1_ASAP7_75t_R sync_stage2 (.CLK(clk), .D(stage1_q), .QN(stage2_qn));
  INVx1_ASAP7_75t_R sync_inverter2 (.A(stage2_qn), .Y(reset_done));

  AND2x2_ASAP7_75t_R load_and (.A(reset_done), .B(valid), .Y(load));
  INVx1_ASAP7_75t_R load_inverter (.A(load), .Y(load_n));
  AO22x1_ASAP7_75t_R data_mux (.A1(load), .A2(data_in), .B1(load_n), .B2(data_out), .Y(data_next));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(data_next), .QN(data_qn));
  INVx1_ASAP7_75t_R data_inverter (.A(data_qn), .Y(data_out));

  AND2x2_ASAP7_75t_R valid_and (.A(reset_done), .B(valid), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_next), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(valid_out));
endmodule

module sync_clears_data (clk, rst_n, valid, data_in, data_out, valid_out);
  input clk;
  input rst_n;
  input valid;
  input data_in;
  output data_out;
  output valid_out;

  wire stage1_qn, stage1_q, stage2_qn, reset_done;
  wire data_next, data_qn;
  wire valid_next, valid_qn;

  DFFASRHQNx1_ASAP7_75t_R sync_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage1_qn));
  INVx1_ASAP7_75t_R sync_inverter1 (.A(stage1_qn), .Y(stage1_q));
  DFFASRHQNx1_ASAP7_75t_R sync_stage2 (.CLK(clk), .D(stage1_q), .RESETN(rst_n), .SETN(1'b1), .QN(stage2_qn));
  INVx1_ASAP7_75t_R sync_inverter2 (.A(stage2_qn), .Y(reset_done));

  AND2x2_ASAP7_75t_R data_and (.A(reset_done), .B(data_in), .Y(data_next));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(data_next), .QN(data_qn));
  INVx1_ASAP7_75t_R data_inverter (.A(data_qn), .Y(data_out));

  AND2x2_ASAP7_75t_R valid_and (.A(reset_done), .B(valid), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_next), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(valid_out));
endmodule

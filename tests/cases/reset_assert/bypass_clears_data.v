module bypass_clears_data (clk, rst_n, test_mode, valid, valid_out);
  input clk;
  input rst_n;
  input test_mode;
  input valid;
  output valid_out;

  wire stage1_qn, stage1_q, stage2_qn, reset_done;
  wire test_mode_n, reset_ready;
  wire valid_next, valid_qn;

  DFFASRHQNx1_ASAP7_75t_R sync_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage1_qn));
  INVx1_ASAP7_75t_R sync_inverter1 (.A(stage1_qn), .Y(stage1_q));
  DFFASRHQNx1_ASAP7_75t_R sync_stage2 (.CLK(clk), .D(stage1_q), .RESETN(rst_n), .SETN(1'b1), .QN(stage2_qn));
  INVx1_ASAP7_75t_R sync_inverter2 (.A(stage2_qn), .Y(reset_done));

  INVx1_ASAP7_75t_R test_mode_inverter (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R bypass_mux (.A1(test_mode), .A2(rst_n), .B1(test_mode_n), .B2(reset_done), .Y(reset_ready));

  AND2x2_ASAP7_75t_R valid_and (.A(reset_ready), .B(valid), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_next), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_qn), .Y(valid_out));
endmodule

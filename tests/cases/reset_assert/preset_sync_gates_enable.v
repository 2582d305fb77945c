module preset_sync_gates_enable (clk, rst_n, valid, data_in, data_out);
  input clk;
  input rst_n;
  input valid;
  input data_in;
  output data_out;

  wire stage1_qn, stage1_q, reset_done;
  wire load, load_n, data_next, data_qn;

  DFFASRHQNx1_ASAP7_75t_R sync_stage1 (.CLK(clk), .D(1'b0), .RESETN(1'b1), .SETN(rst_n), .QN(stage1_qn));
  INVx1_ASAP7_75t_R sync_inverter1 (.A(stage1_qn), .Y(stage1_q));
  DFFASRHQNx1_ASAP7_75t_R sync_stage2 (.CLK(clk), .D(stage1_q), .RESETN(1'b1), .SETN(rst_n), .QN(reset_done));

  AND2x2_ASAP7_75t_R load_and (.A(reset_done), .B(valid), .Y(load));
  INVx1_ASAP7_75t_R load_inverter (.A(load), .Y(load_n));
  AO22x1_ASAP7_75t_R data_mux (.A1(load), .A2(data_in), .B1(load_n), .B2(data_out), .Y(data_next));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk), .D(data_next), .QN(data_qn));
  INVx1_ASAP7_75t_R data_inverter (.A(data_qn), .Y(data_out));
endmodule

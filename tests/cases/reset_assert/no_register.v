module no_register (rst_n, valid, ready, stall);
  input rst_n;
  input valid;
  output ready;
  output stall;

  AND2x2_ASAP7_75t_R ready_and (.A(rst_n), .B(valid), .Y(ready));
  INVx1_ASAP7_75t_R stall_inverter (.A(ready), .Y(stall));
endmodule

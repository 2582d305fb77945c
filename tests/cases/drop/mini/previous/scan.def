VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;

SCANCHAINS 6 ;
  - chain0_seg0
    + PARTITION test_clk_u_bus_clock_mux.u_and_or_F MAXBITS 17
    + START PIN scan_in[0]
    + FLOATING
      bus_rdata_q_reg\[4\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[4\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[5\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[6\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[5\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[3\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[7\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[6\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[3\] ( IN SI ) ( OUT QN )
      bus_strobe_reg ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[7\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[2\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[2\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[1\] ( IN SI ) ( OUT QN )
      bus_rdata_q_reg\[0\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[0\] ( IN SI ) ( OUT QN )
      bus_wdata_reg\[1\] ( IN SI ) ( OUT QN )
    + STOP ndft_lockup_0_0 D ;
  - chain0_seg1
    + PARTITION test_clk_u_core_clock_mux.u_and_or_R MAXBITS 22
    + START ndft_lockup_0_0 Q
    + FLOATING
      bank_q_reg\[0\]\[2\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[2\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[2\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[2\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[1\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[1\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[1\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[1\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[0\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[0\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[0\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[0\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[3\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[3\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[6\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[3\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[4\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[4\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[4\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[4\] ( IN SI ) ( OUT QN )
      out_data_reg\[2\] ( IN SI ) ( OUT QN )
      select_q_reg\[1\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[3] ;
  - chain1_seg0
    + PARTITION test_clk_u_core_clock_mux.u_and_or_R MAXBITS 39
    + START PIN scan_in[1]
    + FLOATING
      bank_q_reg\[0\]\[7\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[7\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[7\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[7\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[6\] ( IN SI ) ( OUT QN )
      bank_q_reg\[2\]\[5\] ( IN SI ) ( OUT QN )
      bank_q_reg\[0\]\[5\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[5\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[5\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[0\] ( IN SI ) ( OUT QN )
      signature_q_reg\[0\] ( IN SI ) ( OUT QN )
      signature_q_reg\[3\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[3\] ( IN SI ) ( OUT QN )
      signature_q_reg\[2\] ( IN SI ) ( OUT QN )
      signature_q_reg\[1\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[2\] ( IN SI ) ( OUT QN )
      data_q_reg\[2\] ( IN SI ) ( OUT QN )
      data_q_reg\[4\] ( IN SI ) ( OUT QN )
      data_q_reg\[3\] ( IN SI ) ( OUT QN )
      data_q_reg\[5\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[9\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[3\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[11\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[13\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[15\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[7\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[6\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[0\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[1\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[4\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[5\] ( IN SI ) ( OUT QN )
      transfer_q_reg\[2\] ( IN SI ) ( OUT QN )
      data_q_reg\[7\] ( IN SI ) ( OUT QN )
      toggle_q_reg ( IN SI ) ( OUT QN )
      data_q_reg\[1\] ( IN SI ) ( OUT QN )
      valid_q_reg ( IN SI ) ( OUT QN )
      data_q_reg\[0\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[1\] ( IN SI ) ( OUT QN )
      select_q_reg\[0\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[1] ;
  - chain2_seg0
    + PARTITION test_clk_u_core_clock_mux.u_and_or_R MAXBITS 22
    + START PIN scan_in[2]
    + FLOATING
      out_data_reg\[0\] ( IN SI ) ( OUT QN )
      out_data_reg\[5\] ( IN SI ) ( OUT QN )
      out_data_reg\[7\] ( IN SI ) ( OUT QN )
      out_data_reg\[6\] ( IN SI ) ( OUT QN )
      out_data_reg\[4\] ( IN SI ) ( OUT QN )
      out_data_reg\[1\] ( IN SI ) ( OUT QN )
      out_data_reg\[3\] ( IN SI ) ( OUT QN )
      read_q_reg\[1\] ( IN SI ) ( OUT QN )
      read_q_reg\[9\] ( IN SI ) ( OUT QN )
      read_q_reg\[8\] ( IN SI ) ( OUT QN )
      read_q_reg\[0\] ( IN SI ) ( OUT QN )
      read_q_reg\[6\] ( IN SI ) ( OUT QN )
      read_q_reg\[3\] ( IN SI ) ( OUT QN )
      read_q_reg\[16\] ( IN SI ) ( OUT QN )
      read_q_reg\[11\] ( IN SI ) ( OUT QN )
      out_parity_reg ( IN SI ) ( OUT QN )
      read_q_reg\[5\] ( IN SI ) ( OUT QN )
      read_q_reg\[4\] ( IN SI ) ( OUT QN )
      read_q_reg\[10\] ( IN SI ) ( OUT QN )
      read_q_reg\[2\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[3\] ( IN SI ) ( OUT QN )
      bank_q_reg\[1\]\[6\] ( IN SI ) ( OUT QN )
    + STOP ndft_lockup_2_0 D ;
  - chain2_seg1
    + PARTITION test_clk_u_bus_clock_mux.u_and_or_R MAXBITS 17
    + START ndft_lockup_2_0 Q
    + FLOATING
      toggle_seen_q_reg ( IN SI ) ( OUT QN )
      capture_q_reg\[3\] ( IN SI ) ( OUT QN )
      capture_q_reg\[6\] ( IN SI ) ( OUT QN )
      capture_q_reg\[5\] ( IN SI ) ( OUT QN )
      capture_q_reg\[4\] ( IN SI ) ( OUT QN )
      capture_q_reg\[2\] ( IN SI ) ( OUT QN )
      capture_q_reg\[7\] ( IN SI ) ( OUT QN )
      capture_q_reg\[1\] ( IN SI ) ( OUT QN )
      capture_q_reg\[0\] ( IN SI ) ( OUT QN )
      count_q_reg\[1\] ( IN SI ) ( OUT QN )
      count_q_reg\[0\] ( IN SI ) ( OUT QN )
      count_q_reg\[2\] ( IN SI ) ( OUT QN )
      count_q_reg\[3\] ( IN SI ) ( OUT QN )
      count_q_reg\[4\] ( IN SI ) ( OUT QN )
      count_q_reg\[5\] ( IN SI ) ( OUT QN )
      count_q_reg\[6\] ( IN SI ) ( OUT QN )
      count_q_reg\[7\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[2] ;
  - chain3_seg0
    + PARTITION test_clk_u_core_clock_mux.u_and_or_R MAXBITS 39
    + START PIN scan_in[3]
    + FLOATING
      accumulator_q_reg\[10\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[8\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[7\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[6\] ( IN SI ) ( OUT QN )
      signature_q_reg\[5\] ( IN SI ) ( OUT QN )
      signature_q_reg\[7\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[12\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[14\] ( IN SI ) ( OUT QN )
      data_q_reg\[6\] ( IN SI ) ( OUT QN )
      signature_q_reg\[6\] ( IN SI ) ( OUT QN )
      write_q_reg ( IN SI ) ( OUT QN )
      address_q_reg\[5\] ( IN SI ) ( OUT QN )
      address_q_reg\[4\] ( IN SI ) ( OUT QN )
      address_q_reg\[3\] ( IN SI ) ( OUT QN )
      address_q_reg\[2\] ( IN SI ) ( OUT QN )
      address_q_reg\[1\] ( IN SI ) ( OUT QN )
      read_valid_q_reg ( IN SI ) ( OUT QN )
      address_q_reg\[0\] ( IN SI ) ( OUT QN )
      signature_q_reg\[13\] ( IN SI ) ( OUT QN )
      signature_q_reg\[14\] ( IN SI ) ( OUT QN )
      signature_q_reg\[15\] ( IN SI ) ( OUT QN )
      signature_q_reg\[12\] ( IN SI ) ( OUT QN )
      signature_q_reg\[11\] ( IN SI ) ( OUT QN )
      signature_q_reg\[10\] ( IN SI ) ( OUT QN )
      signature_q_reg\[9\] ( IN SI ) ( OUT QN )
      read_q_reg\[13\] ( IN SI ) ( OUT QN )
      read_q_reg\[18\] ( IN SI ) ( OUT QN )
      read_q_reg\[19\] ( IN SI ) ( OUT QN )
      read_q_reg\[14\] ( IN SI ) ( OUT QN )
      read_q_reg\[17\] ( IN SI ) ( OUT QN )
      read_q_reg\[12\] ( IN SI ) ( OUT QN )
      bank_q_reg\[3\]\[6\] ( IN SI ) ( OUT QN )
      read_q_reg\[7\] ( IN SI ) ( OUT QN )
      read_q_reg\[15\] ( IN SI ) ( OUT QN )
      read_q_reg\[20\] ( IN SI ) ( OUT QN )
      signature_q_reg\[4\] ( IN SI ) ( OUT QN )
      signature_q_reg\[8\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[4\] ( IN SI ) ( OUT QN )
      accumulator_q_reg\[5\] ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[0] ;
END SCANCHAINS

END DESIGN

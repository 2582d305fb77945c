VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trace_cross ;

SCANCHAINS 6 ;
- chain0_seg0
  + START PIN scan_in[0]
  + FLOATING b_f0 ( IN SI ) ( OUT QN ) b_n0 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_bus_mux_F MAXBITS 2
  + STOP ndft_lockup_0_0 D ;
- chain0_seg1
  + START ndft_lockup_0_0 Q
  + FLOATING c_r0 ( IN SI ) ( OUT QN ) c_r1 ( IN SI ) ( OUT QN ) c_g0 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_core_mux_R MAXBITS 3
  + STOP PIN scan_out[0] ;
- chain1_seg0
  + START PIN scan_in[1]
  + FLOATING b_f1 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_bus_mux_F MAXBITS 1
  + STOP ndft_lockup_1_0 D ;
- chain1_seg1
  + START ndft_lockup_1_0 Q
  + FLOATING c_f0 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_core_mux_F MAXBITS 1
  + STOP ndft_lockup_1_1 D ;
- chain1_seg2
  + START ndft_lockup_1_1 Q
  + FLOATING c_r2 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_core_mux_R MAXBITS 1
  + STOP ndft_lockup_1_2 D ;
- chain1_seg3
  + START ndft_lockup_1_2 Q
  + FLOATING b_r2 ( IN SI ) ( OUT QN )
  + ORDERED b_r0 ( IN SI ) ( OUT QN ) b_r1 ( IN SI ) ( OUT QN )
  + PARTITION test_clk_u_bus_mux_R MAXBITS 3
  + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN

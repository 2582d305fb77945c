VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sobuf_reorder ;

SCANCHAINS 2 ;
  - chain0_seg0
    + PARTITION test_clk_u_clk_mux_R MAXBITS 5
    + START PIN scan_in[0]
    + FLOATING
      a0 ( IN SI ) ( OUT QN )
      a4 ( IN SI ) ( OUT QN )
      a3 ( IN SI ) ( OUT QN )
      a2 ( IN SI ) ( OUT QN )
      a1 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[0] ;
  - chain1_seg0
    + PARTITION test_clk_u_clk_mux_R MAXBITS 5
    + START PIN scan_in[1]
    + FLOATING
      b0 ( IN SI ) ( OUT QN )
      b2 ( IN SI ) ( OUT QN )
      b1 ( IN SI ) ( OUT QN )
      b3 ( IN SI ) ( OUT QN )
      b4 ( IN SI ) ( OUT QN )
    + STOP PIN scan_out[1] ;
END SCANCHAINS

END DESIGN

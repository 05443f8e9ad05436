VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 2 ;
    - clkbuf_0_clk BUFx8_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - eco_clear_gate NOR2x1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
NETS 6 ;
    - top_clk ( clkbuf_0_clk Y ) + USE CLOCK
      + ROUTED M5 ( 2000 2000 ) ( 2000 32000 ) ;
    - top_a ( clkbuf_0_clk A )
      + ROUTED M4 ( 0 5000 ) ( 25000 * ) ;
    - top_b ( eco_clear_gate A )
      + ROUTED M3 ( 40000 0 ) ( * 40000 ) ;
    - reset_n ( eco_clear_gate B )
      + ROUTED M6 ( 0 60000 ) ( 50000 * )
      NEW M5 ( 50000 60000 ) ( * 70000 ) ;
    - eco_clear ( eco_clear_gate Y )
      + ROUTED M4 ( 0 80000 ) ( 30000 * ) ;
    - short_net ( eco_clear_gate A )
      + ROUTED M2 ( 0 90000 ) ( 10000 * ) ;
END NETS
END DESIGN

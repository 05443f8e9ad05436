VERSION 5.8 ;
DESIGN case_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - clkbuf_1_clk BUFx4_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - a DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
NETS 6 ;
    - clk_root ( clkbuf_0_clk Y ) ( clkbuf_1_clk A ) + USE CLOCK
      + ROUTED M4 ( 1000 1000 ) ( 31000 * ) ;
    - clk_leaf ( clkbuf_1_clk Y ) ( a CLK ) + USE CLOCK
      + ROUTED M5 ( 2000 2000 ) ( 2000 27000 ) ;
    - net_a ( a QN ) ( clkbuf_0_clk A )
      + ROUTED M2 ( 0 5000 ) ( 22000 * )
      NEW M3 ( 22000 5000 ) ( * 10000 ) ;
    - net_b ( a D )
      + ROUTED M3 ( 40000 0 ) ( * 40000 ) ;
    - net_c ( a D )
      + ROUTED M3 ( 45000 0 ) ( * 15000 ) ;
    - net_d ( a D )
      + ROUTED M4 ( 0 50000 ) ( 21000 * ) ;
END NETS
END DESIGN

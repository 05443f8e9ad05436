VERSION 5.8 ;
DESIGN checks_figures ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
END COMPONENTS
NETS 3 ;
    - near_net ( inverter0 A ) ( inverter0 Y )
      + ROUTED M2 ( 1000 1000 ) ( 26000 * )
      NEW M3 ( 26000 1000 ) ( * 6000 ) ;
    - far_net ( inverter0 A )
      + ROUTED M4 ( 2000 2000 ) ( 2000 32000 ) ;
    - short_net ( inverter0 Y )
      + ROUTED M2 ( 3000 3000 ) ( 8000 * ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_ir_row ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 270 ) ;
COMPONENTS 1 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_inverter VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 4320 270 ) ;
    - VSS ( u_inverter VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 4320 0 ) ;
END SPECIALNETS
END DESIGN

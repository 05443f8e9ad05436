VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cases ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - via1_rail + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 3 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - u_second INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_third INVx1_ASAP7_75t_R + PLACED ( 972 270 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 2000 540 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 1000 540 ) via1_rail ;
END SPECIALNETS
NETS 3 ;
    - first_out ( u_first Y ) ( u_second A ) + USE SIGNAL
      + ROUTED M2 ( 180 400 ) ( 600 * )
      NEW M2 ( 390 400 ) VIA23
      NEW M1 ( 180 400 ) VIA12
      NEW M1 ( 600 400 ) VIA12 ;
    - second_out ( u_second Y ) ( u_third A ) + USE SIGNAL
      + ROUTED M2 ( 620 450 ) ( 1030 * )
      NEW M1 ( 620 450 ) VIA12
      NEW M1 ( 1030 450 ) VIA12 ;
    - third_out ( u_third Y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_stacks_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
VIAS 2 ;
    - stack_v6 + VIARULE M7_M6 + CUTSIZE 100 32  + LAYERS M6 V6 M7  + CUTSPACING 52 68  + ENCLOSURE 0 28 0 0  + ROWCOL 2 2  ;
    - stack_v7 + RECT M7 ( -126 -66 ) ( 126 66 ) + RECT M8 ( -126 -94 ) ( 126 94 ) + RECT V7 ( -16 -16 ) ( 16 16 ) ;
END VIAS
COMPONENTS 5 ;
    - u_block0 checks_block + FIXED ( 1000 1000 ) N ;
    - u_block1 checks_block + FIXED ( 15000 1000 ) FN ;
    - u_block2 checks_block + FIXED ( 1000 10000 ) FS ;
    - u_block3 checks_block + FIXED ( 15000 10000 ) S ;
    - u_buffer BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12000 8000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 400 + SHAPE STRIPE ( 0 2100 ) ( 30000 2100 )
      NEW M8 400 + SHAPE STRIPE ( 0 14900 ) ( 30000 * )
      NEW M6 0 + SHAPE STRIPE ( 3000 2100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 3000 2100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 8000 2100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 8000 2100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 23000 2100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 23000 2100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 18000 2100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 18000 2100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 3000 14900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 3000 14900 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 8000 14900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 8000 14900 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 23000 14900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 23000 14900 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 18000 14900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 18000 14900 ) VIA78 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 400 + SHAPE STRIPE ( 0 5100 ) ( 30000 5100 )
      NEW M8 400 + SHAPE STRIPE ( 0 11900 ) ( 30000 11900 )
      NEW M7 400 + SHAPE STRIPE ( 12000 0 ) ( 12000 20000 )
      NEW M6 0 + SHAPE STRIPE ( 4000 5100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 4000 5100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 22000 5100 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 22000 5100 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 4000 11900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 4000 11900 ) stack_v7
      NEW M6 0 + SHAPE STRIPE ( 22000 11900 ) stack_v6
      NEW M7 0 + SHAPE STRIPE ( 22000 11900 ) stack_v7
      NEW M7 0 + SHAPE STRIPE ( 12000 5100 ) stack_v7
      NEW M7 0 + SHAPE STRIPE ( 12000 11900 ) stack_v7
    ;
END SPECIALNETS
END DESIGN

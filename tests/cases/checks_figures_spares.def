VERSION 5.8 ;
DESIGN checks_figures ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 2000 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - inverter1 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
    - inverter3 INVx1_ASAP7_75t_R + PLACED ( 594 270 ) FS ;
    - eco_spare_g00_inv0 INVx1_ASAP7_75t_R + FIXED ( 1080 0 ) N ;
    - eco_spare_g00_inv1 INVx1_ASAP7_75t_R + FIXED ( 1242 0 ) N ;
    - ram0 checks_ram + FIXED ( 0 540 ) N ;
END COMPONENTS
END DESIGN

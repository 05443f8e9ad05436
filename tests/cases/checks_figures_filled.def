VERSION 5.8 ;
DESIGN checks_figures ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 2000 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - inverter1 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - inverter2 INVx1_ASAP7_75t_SL + PLACED ( 432 270 ) FS ;
    - inverter3 INVx1_ASAP7_75t_SL + PLACED ( 594 270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 972 0 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 1026 0 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_R + PLACED ( 1242 0 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_R + PLACED ( 1674 0 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_R + PLACED ( 1782 0 ) N ;
    - ram0 checks_ram + FIXED ( 0 540 ) N ;
END COMPONENTS
END DESIGN

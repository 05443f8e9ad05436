VERSION 5.8 ;
DESIGN checks_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 30000 ) ;
COMPONENTS 4 ;
    - u_bank0 checks_partition + FIXED ( 1000 16000 ) N ;
    - u_bank1 checks_partition + FIXED ( 30000 16000 ) FN ;
    - u_bank2 checks_partition + FIXED ( 1000 1000 ) FS ;
    - u_bank3 checks_partition + FIXED ( 30000 1000 ) S ;
END COMPONENTS
END DESIGN

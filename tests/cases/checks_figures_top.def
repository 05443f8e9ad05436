VERSION 5.8 ;
DESIGN checks_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
    - u_bank0 checks_partition + FIXED ( 1000 11000 ) N ;
    - u_bank1 checks_partition + FIXED ( 17000 11000 ) FN ;
    - u_bank2 checks_partition + FIXED ( 1000 1000 ) FS ;
    - u_bank3 checks_partition + FIXED ( 17000 1000 ) S ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1500 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 15000 0 ) ( 15000 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 25000 0 ) ( 25000 20000 )
      NEW M8 1700 + SHAPE STRIPE ( 0 10000 ) ( 30000 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1500 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW M9 1500 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW M8 1700 + SHAPE STRIPE ( 0 12000 ) ( 30000 12000 ) ;
END SPECIALNETS
END DESIGN

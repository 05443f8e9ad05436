VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO checks_block
  CLASS BLOCK ;
  FOREIGN checks_block 0 0 ;
  SIZE 10 BY 6 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.0 0 5.024 0.2 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 1.0 9.5 1.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 4.0 9.5 4.2 ;
    END
  END VSS
  OBS
    LAYER M5 ;
      RECT 0 0 10 6 ;
  END
END checks_block

END LIBRARY

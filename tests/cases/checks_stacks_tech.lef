VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
END M6

LAYER V6
  TYPE CUT ;
  WIDTH 0.032 ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
END M7

LAYER V7
  TYPE CUT ;
  WIDTH 0.032 ;
END V7

LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.04 ;
END M8

VIA VIA78 DEFAULT
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
  LAYER M8 ;
    RECT -0.027 -0.020 0.027 0.020 ;
  LAYER V7 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA78

END LIBRARY

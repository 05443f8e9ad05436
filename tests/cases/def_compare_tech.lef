VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.018 ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.018 ;
END M3

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.014 0.009 0.014 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIARULE M2_M1 GENERATE DEFAULT
  LAYER M1 ;
    ENCLOSURE 0 0 ;
  LAYER M2 ;
    ENCLOSURE 0 0 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
    SPACING 0.036 BY 0.036 ;
END M2_M1

END LIBRARY

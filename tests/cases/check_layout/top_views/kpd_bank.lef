VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kpd_bank
  CLASS BLOCK ;
  SIZE 124.344 BY 60.75 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN rsp_valid
    DIRECTION OUTPUT ;
  END rsp_valid
END kpd_bank

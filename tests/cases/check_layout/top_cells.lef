VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.080 BY 16.800 ;
  PIN rclk
    DIRECTION INPUT ;
  END rclk
  PIN wclk
    DIRECTION INPUT ;
  END wclk
END fakeregfile_32x46

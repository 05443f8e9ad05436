VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END coresite
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO checks_ram
  CLASS BLOCK ;
  SIZE 2.0 BY 1.08 ;
END checks_ram
END LIBRARY

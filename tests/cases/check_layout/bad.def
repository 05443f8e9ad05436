VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kpd_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126024 60750 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 38088 30000 N DO 296 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - way0 fakeregfile_128x64 + FIXED ( 28728 25920 ) FN ;
    - way1 fakeregfile_128x64 + FIXED ( 55088 25920 ) N ;
    - way2 fakeregfile_128x64 + FIXED ( 63448 25920 ) FN ;
    - way3 fakeregfile_128x64 + FIXED ( 89808 25920 ) E ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 80000 1350 ) FS ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 90000 1350 ) FS ;
    - gate0 ICGx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 28000 30000 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -62000 -144 ) ( 62000 144 )
        + FIXED ( 63012 3375 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 100020 100 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99876 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99732 100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99588 100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99444 60650 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99300 100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 99156 100 ) N ;
    - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50012 100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 3375 ) ( 124944 3375 )
      NEW M5 120 + SHAPE STRIPE ( 1380 1080 ) ( 1380 59670 )
      NEW M7 500 + SHAPE STRIPE ( 5000 1080 ) ( 5000 59670 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( gate0 CLK ) + USE SIGNAL ;
    - gated_clk ( gate0 GCLK ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate0 SE ) ( buffer0 A ) + USE SIGNAL ;
    - scan_en_buffered ( buffer0 Y ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) + USE SIGNAL ;
    - enable ( PIN enable ) ( gate0 ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SI ) + USE SIGNAL ;
    - state0 ( flop0 QN ) ( flop2 D ) + USE SIGNAL ;
    - state1 ( flop1 QN ) ( PIN scan_out[0] ) ( flop0 D ) + USE SIGNAL ;
    - state2 ( flop2 QN ) ( flop3 SI ) ( flop1 D ) + USE SIGNAL ;
    - state3 ( flop3 QN ) ( PIN scan_out[1] ) ( flop3 D ) + USE SIGNAL ;
    - req_valid[0] ( PIN req_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN

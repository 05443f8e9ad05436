VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kpd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 258444 172260 ) ;
ROW ROW_0 asap7sc7p5t 100008 68040 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_bank0 kpd_bank + FIXED ( 2064 109350 ) N ;
    - u_bank1 kpd_bank + FIXED ( 132048 109350 ) N ;
    - u_bank2 kpd_bank + FIXED ( 2064 6750 ) FS ;
    - u_bank3 kpd_bank + FIXED ( 139000 6750 ) S ;
    - stack0 fakeregfile_32x46 + FIXED ( 21538 89904 ) FN ;
    - stack1 fakeregfile_32x46 + FIXED ( 46618 89904 ) N ;
    - stack2 fakeregfile_32x46 + FIXED ( 56698 70104 ) S ;
    - stack3 fakeregfile_32x46 + FIXED ( 82318 70104 ) FS ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 110000 68040 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120000 68040 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 130000 68040 ) N ;
    - gate0 ICGx1_ASAP7_75t_R + PLACED ( 140000 68040 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 100008 68040 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129000 172160 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129480 172160 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129960 172160 ) N ;
    - tok0_tdata[0] + NET tok0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 128520 172160 ) N ;
    - col0_tdata[0] + NET col0_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 258344 88000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129000 100 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129480 100 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 129960 100 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 130440 100 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 130920 100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 172260 )
      NEW M8 1600 + SHAPE STRIPE ( 0 3375 ) ( 258444 3375 ) ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( gate0 CLK ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) + USE SIGNAL ;
    - gated_clk ( gate0 GCLK ) ( flop0 CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( flop2 CLK ) ( flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate0 SE ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( gate0 ENA ) + USE SIGNAL ;
    - tok0_tdata[0] ( PIN tok0_tdata[0] ) ( flop2 D ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop0 SI ) + USE SIGNAL ;
    - state0 ( flop0 QN ) ( flop1 SI ) ( flop1 D ) + USE SIGNAL ;
    - state1 ( flop1 QN ) ( PIN scan_out[8] ) ( flop0 D ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop2 SI ) + USE SIGNAL ;
    - state2 ( flop2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - col0_tdata[0] ( u_bank0 rsp_valid ) ( PIN col0_tdata[0] ) + USE SIGNAL ;
END NETS
END DESIGN

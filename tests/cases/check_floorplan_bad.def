VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subband_convolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 240000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 237000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_delay fakeram_256x64 + FIXED ( 20000 100000 ) FN ;
    - u_tap fakeregfile_64x64 + FIXED ( 2160 110000 ) N + HALO 1000 1000 1000 1000 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 21000 110000 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 120000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59988 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59988 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 240000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_plain CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subband_convolver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN

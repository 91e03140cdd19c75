VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 100000 ) ;
COMPONENTS 11 ;
    - near_a DFFHQNx1_ASAP7_75t_R ;
    - near_b DFFHQNx1_ASAP7_75t_R ;
    - far DFFHQNx1_ASAP7_75t_R ;
    - loose DFFHQNx1_ASAP7_75t_R ;
    - delay_1 BUFx2_ASAP7_75t_R ;
    - delay_2 BUFx2_ASAP7_75t_R ;
    - delay_3 BUFx2_ASAP7_75t_R ;
    - delay_4 BUFx2_ASAP7_75t_R ;
    - delay_5 BUFx2_ASAP7_75t_R ;
    - delay_6 BUFx2_ASAP7_75t_R ;
    - delay_7 BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( near_a CLK ) ( near_b CLK ) ( delay_1 A ) ;
    - late_1 ( delay_1 Y ) ( delay_2 A ) ;
    - late_2 ( delay_2 Y ) ( delay_3 A ) ;
    - late_3 ( delay_3 Y ) ( delay_4 A ) ;
    - late_4 ( delay_4 Y ) ( delay_5 A ) ;
    - late_5 ( delay_5 Y ) ( delay_6 A ) ;
    - late_6 ( delay_6 Y ) ( delay_7 A ) ;
    - late_7 ( delay_7 Y ) ( far CLK ) ;
    - unclocked ( loose CLK ) ;
    - d ( PIN d ) ( near_a D ) ( loose D ) ;
    - stage_1 ( near_a QN ) ( near_b D ) ;
    - stage_2 ( near_b QN ) ( far D ) ;
    - q ( PIN q ) ( far QN ) ;
END NETS
END DESIGN

# Detour case for the skew check: three flops and a macro hang on one buffer,
# and one flop is clocked through six more buffers spread over 120 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_detour ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 12 ;
    - trunk BUFx4_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 20250 ) N ;
    - near_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 34000 20250 ) N ;
    - detour_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 40500 ) N ;
    - detour_1 BUFx2_ASAP7_75t_R + PLACED ( 50000 40500 ) N ;
    - detour_2 BUFx2_ASAP7_75t_R + PLACED ( 70000 40500 ) N ;
    - detour_3 BUFx2_ASAP7_75t_R + PLACED ( 90000 40500 ) N ;
    - detour_4 BUFx2_ASAP7_75t_R + PLACED ( 110000 40500 ) N ;
    - detour_5 BUFx2_ASAP7_75t_R + PLACED ( 130000 40500 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 150000 40500 ) N ;
    - ring fakeram7_128x64 + PLACED ( 40000 60000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 0 20250 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( trunk A ) ;
    - clock_trunk ( trunk Y ) ( near_0 CLK ) ( near_1 CLK ) ( near_2 CLK ) ( ring clk ) ( detour_0 A ) ;
    - clock_detour_0 ( detour_0 Y ) ( detour_1 A ) ;
    - clock_detour_1 ( detour_1 Y ) ( detour_2 A ) ;
    - clock_detour_2 ( detour_2 Y ) ( detour_3 A ) ;
    - clock_detour_3 ( detour_3 Y ) ( detour_4 A ) ;
    - clock_detour_4 ( detour_4 Y ) ( detour_5 A ) ;
    - clock_far ( detour_5 Y ) ( far CLK ) ;
    - data_0 ( near_0 QN ) ( near_1 D ) ;
    - data_1 ( near_1 QN ) ( near_2 D ) ;
    - data_2 ( near_2 QN ) ( near_0 D ) ;
    - data_far ( far QN ) ( far D ) ;
END NETS
END DESIGN

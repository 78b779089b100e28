# Placed level with 4 SLVT cells of 10 (40%), above the 32% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_fast_2 INVx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_fast_3 XOR2xp5_ASAP7_75t_SL
      + PLACED ( 2160 0 ) N ;
    - u_low_0 NOR2xp33_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_low_1 AO21x1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_low_2 BUFx2_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - u_regular_0 SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_regular_1 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - u_regular_2 OA21x2_ASAP7_75t_R + PLACED ( 5940 0 ) N ;
END COMPONENTS
END DESIGN

# Routed top with three hold buffers among six components, one over a limit of 2
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bd_eval ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 0 ) N ;
    - hold12 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 0 ) N ;
    - hold123 BUFx2_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 1620 0 ) N ;
    - u_hold_flag DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - holdover_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
END COMPONENTS
END DESIGN

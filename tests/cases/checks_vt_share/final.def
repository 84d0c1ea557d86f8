VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 13 ;
    - u0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u3 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u4 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u5 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u6 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u7 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u8 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u9 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fill1 FILLER_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 32130 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1500 BY 119 STEP 54 270 ;
COMPONENTS 13 ;
    - u_macro fakeram_256x128 + FIXED ( 1000 1000 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 0 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 31080 0 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 32160 0 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 33240 0 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_L + PLACED ( 34320 0 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_L + PLACED ( 35400 0 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_L + PLACED ( 36480 0 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_L + PLACED ( 37560 0 ) N ;
    - r8 DFFHQNx1_ASAP7_75t_L + PLACED ( 38640 0 ) N ;
    - r9 DFFHQNx1_ASAP7_75t_L + PLACED ( 39720 0 ) N ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_L + PLACED ( 40800 0 ) N ;
END COMPONENTS
END DESIGN

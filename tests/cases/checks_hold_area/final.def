VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 15 ;
    - r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r8 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r9 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - b2 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - b3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - b4 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill0 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

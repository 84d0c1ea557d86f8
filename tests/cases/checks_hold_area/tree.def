VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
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
END COMPONENTS
END DESIGN

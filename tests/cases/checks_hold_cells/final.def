VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r3 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - b3 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - i6 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 9 ;
    - q0 ( r0 QN ) ( hold1 A ) ;
    - h1 ( hold1 Y ) ( r1 SI ) ;
    - q1 ( r1 QN ) ( hold2 A ) ;
    - h2 ( hold2 Y ) ( r2 D ) ;
    - q2 ( r2 QN ) ( b3 A ) ;
    - h3 ( b3 Y ) ( r3 SI ) ;
    - q3 ( r3 QN ) ( hold5 A ) ;
    - h5 ( hold5 Y ) ( i6 A ) ;
    - h6 ( i6 Y ) ( r0 D ) ( r0 SI ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - r0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r1 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r3 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - b3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - i6 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

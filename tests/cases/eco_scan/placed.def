VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venosa_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
    - gatebuf BUFx4_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
    - f0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 40000 ) N ;
    - f1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
    - f2 SDFHx1_ASAP7_75t_L + PLACED ( 30000 40000 ) N ;
    - f3 SDFHx1_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
    - f4 SDFHx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - f5 SDFHx1_ASAP7_75t_L + PLACED ( 90000 60000 ) N ;
    - f6 SDFHx1_ASAP7_75t_L + PLACED ( 10000 80000 ) N ;
    - n0 SDFHx1_ASAP7_75t_L + PLACED ( 41000 41000 ) N ;
    - n1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 62000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( clkbuf A ) ( gate CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( f6 CLK ) + USE SIGNAL ;
    - leaf_core ( clkbuf Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - gated ( gate GCLK ) ( gatebuf A ) + USE SIGNAL ;
    - leaf_gated ( gatebuf Y ) ( f4 CLK ) ( f5 CLK ) + USE SIGNAL ;
    - chain0_1 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - chain0_2 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - chain0_3 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - chain1_1 ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
END NETS
END DESIGN

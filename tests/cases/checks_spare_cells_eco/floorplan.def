# Written by tests/cases/checks_spare_cells/make_fixture.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venosa_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99990 59940 ) ;
ROW ROW_0 asap7sc7p5t 0 5400 N DO 1850 BY 1 STEP 54 0 ;

COMPONENTS 33 ;
    - g_spare_core\[0\].u_spare.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 10800 10800 ) N ;
    - g_spare_core\[0\].u_spare.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 10962 10800 ) N ;
    - g_spare_core\[0\].u_spare.u_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 11124 10800 ) N ;
    - g_spare_core\[0\].u_spare.u_nand NAND2x1_ASAP7_75t_L + FIXED ( 12474 10800 ) N ;
    - g_spare_core\[0\].u_spare.u_inv INVx1_ASAP7_75t_L + FIXED ( 12798 10800 ) N ;
    - g_spare_core\[1\].u_spare.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 40500 10800 ) N ;
    - g_spare_core\[1\].u_spare.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 40662 10800 ) N ;
    - g_spare_core\[1\].u_spare.u_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 40824 10800 ) N ;
    - g_spare_core\[1\].u_spare.u_nand NAND2x1_ASAP7_75t_L + FIXED ( 42174 10800 ) N ;
    - g_spare_core\[1\].u_spare.u_inv INVx1_ASAP7_75t_L + FIXED ( 42498 10800 ) N ;
    - g_spare_reg\[0\].u_spare.u_tie_high TIEHIx1_ASAP7_75t_L ;
    - g_spare_reg\[0\].u_spare.u_tie_low TIELOx1_ASAP7_75t_L ;
    - g_spare_reg\[0\].u_spare.u_flop_0 SDFHx1_ASAP7_75t_L ;
    - g_spare_reg\[0\].u_spare.u_nand NAND2x1_ASAP7_75t_L ;
    - g_spare_reg\[0\].u_spare.u_inv INVx1_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L ;
    - u_read_0 BUFx2_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_L ;
    - u_read_1 BUFx2_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_L ;
    - u_read_2 BUFx2_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_L ;
    - u_reg_file.u_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_L ;
    - u_read_3 BUFx2_ASAP7_75t_L ;
    - reg_a SDFHx1_ASAP7_75t_L ;
    - reg_b SDFHx1_ASAP7_75t_L ;
    - reg_c SDFHx1_ASAP7_75t_L ;
    - clkbuf_clk_core BUFx4_ASAP7_75t_L ;
    - clkbuf_clk_reg BUFx4_ASAP7_75t_L ;
    - scan_buffer BUFx2_ASAP7_75t_L ;
END COMPONENTS

PINS 12 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 2000 ) E ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 3000 ) E ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 4000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 5000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 6000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 7000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 8000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 9000 ) E ;
    - rdata[0] + NET rdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 10000 ) E ;
    - rdata[1] + NET rdata[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 11000 ) E ;
    - rdata[2] + NET rdata[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 12000 ) E ;
    - rdata[3] + NET rdata[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 13000 ) E ;
END PINS

NETS 39 ;
    - g_spare_core\[0\].u_spare.tie_high ( g_spare_core\[0\].u_spare.u_tie_high H ) ( g_spare_core\[0\].u_spare.u_nand A ) ( g_spare_core\[0\].u_spare.u_nand B ) + USE SIGNAL ;
    - g_spare_core\[0\].u_spare.tie_low ( g_spare_core\[0\].u_spare.u_tie_low L ) ( g_spare_core\[0\].u_spare.u_flop_0 D ) ( g_spare_core\[0\].u_spare.u_inv A ) + USE SIGNAL ;
    - open_2 ( g_spare_core\[0\].u_spare.u_flop_0 QN ) ( reg_b SI ) + USE SIGNAL ;
    - clknet_clk_core ( g_spare_core\[0\].u_spare.u_flop_0 CLK ) ( g_spare_core\[1\].u_spare.u_flop_0 CLK ) ( reg_a CLK ) ( reg_b CLK ) ( clkbuf_clk_core Y ) + USE SIGNAL ;
    - scan_enable ( g_spare_core\[0\].u_spare.u_flop_0 SE ) ( g_spare_core\[1\].u_spare.u_flop_0 SE ) ( g_spare_reg\[0\].u_spare.u_flop_0 SE ) ( reg_a SE ) ( reg_b SE ) ( reg_c SE ) ( scan_buffer Y ) + USE SIGNAL ;
    - q_a ( g_spare_core\[0\].u_spare.u_flop_0 SI ) ( reg_a QN ) ( reg_b D ) + USE SIGNAL ;
    - open_3 ( g_spare_core\[0\].u_spare.u_nand Y ) + USE SIGNAL ;
    - open_4 ( g_spare_core\[0\].u_spare.u_inv Y ) + USE SIGNAL ;
    - g_spare_core\[1\].u_spare.tie_high ( g_spare_core\[1\].u_spare.u_tie_high H ) ( g_spare_core\[1\].u_spare.u_nand A ) ( g_spare_core\[1\].u_spare.u_nand B ) + USE SIGNAL ;
    - g_spare_core\[1\].u_spare.tie_low ( g_spare_core\[1\].u_spare.u_tie_low L ) ( g_spare_core\[1\].u_spare.u_flop_0 D ) ( g_spare_core\[1\].u_spare.u_inv A ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( g_spare_core\[1\].u_spare.u_flop_0 QN ) + USE SIGNAL ;
    - q_b ( g_spare_core\[1\].u_spare.u_flop_0 SI ) ( reg_b QN ) + USE SIGNAL ;
    - open_8 ( g_spare_core\[1\].u_spare.u_nand Y ) + USE SIGNAL ;
    - open_9 ( g_spare_core\[1\].u_spare.u_inv Y ) + USE SIGNAL ;
    - g_spare_reg\[0\].u_spare.tie_high ( g_spare_reg\[0\].u_spare.u_tie_high H ) ( g_spare_reg\[0\].u_spare.u_nand A ) ( g_spare_reg\[0\].u_spare.u_nand B ) + USE SIGNAL ;
    - g_spare_reg\[0\].u_spare.tie_low ( g_spare_reg\[0\].u_spare.u_tie_low L ) ( g_spare_reg\[0\].u_spare.u_flop_0 D ) ( g_spare_reg\[0\].u_spare.u_inv A ) + USE SIGNAL ;
    - open_12 ( g_spare_reg\[0\].u_spare.u_flop_0 QN ) ( reg_c SI ) + USE SIGNAL ;
    - clknet_clk_reg ( g_spare_reg\[0\].u_spare.u_flop_0 CLK ) ( reg_c CLK ) ( clkbuf_clk_reg Y ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( g_spare_reg\[0\].u_spare.u_flop_0 SI ) + USE SIGNAL ;
    - open_13 ( g_spare_reg\[0\].u_spare.u_nand Y ) + USE SIGNAL ;
    - open_14 ( g_spare_reg\[0\].u_spare.u_inv Y ) + USE SIGNAL ;
    - open_tie_0_H ( u_reg_file.u_revision.g_bit\[0\].u_high H ) + USE SIGNAL ;
    - u_reg_file.u_revision.g_bit\[0\].low ( u_reg_file.u_revision.g_bit\[0\].u_low L ) ( u_read_0 A ) + USE SIGNAL ;
    - rdata\[0\] ( PIN rdata[0] ) ( u_read_0 Y ) + USE SIGNAL ;
    - u_reg_file.u_revision.g_bit\[1\].high ( u_reg_file.u_revision.g_bit\[1\].u_high H ) ( u_read_1 A ) + USE SIGNAL ;
    - open_tie_1_L ( u_reg_file.u_revision.g_bit\[1\].u_low L ) + USE SIGNAL ;
    - rdata\[1\] ( PIN rdata[1] ) ( u_read_1 Y ) + USE SIGNAL ;
    - u_reg_file.u_revision.g_bit\[2\].high ( u_reg_file.u_revision.g_bit\[2\].u_high H ) ( u_read_2 A ) + USE SIGNAL ;
    - open_tie_2_L ( u_reg_file.u_revision.g_bit\[2\].u_low L ) + USE SIGNAL ;
    - rdata\[2\] ( PIN rdata[2] ) ( u_read_2 Y ) + USE SIGNAL ;
    - open_tie_3_H ( u_reg_file.u_revision.g_bit\[3\].u_high H ) + USE SIGNAL ;
    - u_reg_file.u_revision.g_bit\[3\].low ( u_reg_file.u_revision.g_bit\[3\].u_low L ) ( u_read_3 A ) + USE SIGNAL ;
    - rdata\[3\] ( PIN rdata[3] ) ( u_read_3 Y ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( reg_a D ) ( reg_c D ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( reg_a SI ) + USE SIGNAL ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( reg_c QN ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_clk_core A ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( clkbuf_clk_reg A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_buffer A ) + USE SIGNAL ;
END NETS

END DESIGN

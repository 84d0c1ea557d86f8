VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venosa_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 284320 144320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 5185 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20040 60000 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_align.u_even.u_macro fakeram_256x128 + FIXED ( 2160 58160 ) FN ;
    - u_align.u_odd.u_macro fakeram_256x128 + FIXED ( 32880 58160 ) N ;
    - u_pool.bank\[0\].u_macro fakeram_256x128 + FIXED ( 49600 58160 ) FN ;
    - u_pool.bank\[1\].u_macro fakeram_256x128 + FIXED ( 80320 58160 ) N ;
    - u_pool.bank\[2\].u_macro fakeram_256x128 + FIXED ( 97040 58160 ) FN ;
    - u_pool.bank\[3\].u_macro fakeram_256x128 + FIXED ( 127760 58160 ) N ;
    - u_pool.bank\[4\].u_macro fakeram_256x128 + FIXED ( 144480 58160 ) FN ;
    - u_pool.bank\[5\].u_macro fakeram_256x128 + FIXED ( 175200 58160 ) N ;
    - u_pool.bank\[6\].u_macro fakeram_256x128 + FIXED ( 191920 58160 ) FN ;
    - u_pool.bank\[7\].u_macro fakeram_256x128 + FIXED ( 222640 58160 ) N ;
    - u_core.first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_core.second\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - u_reg_port.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 140000 2160 ) N ;
    - u_reg_port.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 142000 2160 ) N ;
    - g_spare_core\[0\].u_spare.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 60000 20250 ) N ;
    - g_spare_core\[0\].u_spare.u_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 60162 20250 ) N ;
    - u_reg_file.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 130000 20250 ) N ;
END COMPONENTS
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 10000 72160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 20000 72160 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20000 ) N ;
    - win_valid[0] + NET win_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 284278 20000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 141000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 142000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 143000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 142160 ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + ROUTED M9 1600 + SHAPE STRIPE ( 20000 2160 ) ( 20000 142160 ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( u_core.first\[0\]$_DFF_P_ CLK ) ( u_core.second\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( u_reg_port.state\[0\]$_DFF_P_ CLK ) ( u_reg_port.state\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.first\[0\]$_DFF_P_ SE ) ( u_core.second\[0\]$_DFF_P_ SE ) ( u_reg_port.state\[0\]$_DFF_P_ SE ) ( u_reg_port.state\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.first\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - core_link ( u_core.first\[0\]$_DFF_P_ QN ) ( u_core.second\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core.second\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_reg_port.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - reg_link ( u_reg_port.state\[0\]$_DFF_P_ QN ) ( u_reg_port.state\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_reg_port.state\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN

# Cut from 6_final.def by tests/cases/checks_eco_nets/cut_fixture.py for the nets of changes.tsv and net3849
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN venosa_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 296352 151200 ) ;

VIAS 11 ;
    - via1_2_292032_18_1_8112_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 8112  ;
    - via1_2_11772_18_1_327_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 327  ;
    - via1_2_53730_18_1_1492_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1492  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - VIA56_1_2_66_58 + RECT M5 ( -60 -27 ) ( 60 27 ) + RECT M6 ( -52 -44 ) ( 52 44 ) + RECT V5 ( 17 -16 ) ( 41 16 ) + RECT V5 ( -41 -16 ) ( -17 16 ) ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS

COMPONENTS 18 ;
    - _106853_ AO221x1_ASAP7_75t_L + PLACED ( 118746 23490 ) FS ;
    - g_spare_core\[18\].u_spare.u_ao22 AO22x1_ASAP7_75t_L + FIXED ( 123444 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 121932 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_buf BUFx2_ASAP7_75t_L + FIXED ( 125280 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 119772 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 125550 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_inv_0 INVx1_ASAP7_75t_L + FIXED ( 121122 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_inv_1 INVx1_ASAP7_75t_L + FIXED ( 125118 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_nand_0 NAND2x1_ASAP7_75t_L + FIXED ( 121284 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_nand_1 NAND2x1_ASAP7_75t_L + FIXED ( 124794 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_nor_0 NOR2x1_ASAP7_75t_L + FIXED ( 121608 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_nor_1 NOR2x1_ASAP7_75t_L + FIXED ( 124470 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_oai22 OAI22x1_ASAP7_75t_L + FIXED ( 123930 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_tie_high TIEHIx1_ASAP7_75t_L + FIXED ( 123282 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_tie_low TIELOx1_ASAP7_75t_L + FIXED ( 123120 32940 ) N ;
    - g_spare_core\[18\].u_spare.u_xor XOR2x1_ASAP7_75t_L + FIXED ( 122472 32940 ) N ;
    - u_reg_file.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_L + FIXED ( 120312 28620 ) N ;
    - u_reg_file.u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_L + FIXED ( 120474 28620 ) N ;
END COMPONENTS

NETS 17 ;
    - _007016_ ( _079294_ A ) ( u_reg_port.core_write_data\[5\]$_DFFE_PP_ QN ) ( u_reg_port.reg_ack$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M4 ( 128277 15564 ) ( 129897 * )
      NEW M3 ( 129897 15543 ) ( * 15564 )
      NEW M3 ( 128277 15564 ) ( * 15975 )
      NEW M3 ( 125937 15975 ) ( * 16083 )
      NEW M2 ( 125685 16083 ) ( 125937 * )
      NEW M2 ( 127143 15975 ) ( 128277 * )
      NEW M2 ( 125937 15975 ) ( 127143 * )
      NEW M3 ( 129897 15564 ) VIA34
      NEW M3 ( 128277 15564 ) VIA34
      NEW M2 ( 125937 16083 ) VIA23
      NEW M2 ( 128277 15975 ) VIA23
      NEW M2 ( 125937 15975 ) VIA23
      NEW M2 ( 129897 15543 ) VIA23
      NEW M1 ( 125685 16083 ) VIA12
      NEW M1 ( 127143 15975 ) VIA12 ;
    - _012683_ ( _090214_ A ) ( _076686_ A ) ( u_framer.frame_done$_DFF_P_ QN ) ( rebuffer2013 A ) ( u_framer.accept_delayed$_SDFF_PP0_ SI ) + USE SIGNAL
      + ROUTED M5 ( 108780 53676 ) ( * 55836 )
      NEW M4 ( 96741 55836 ) ( 108780 * )
      NEW M4 ( 108780 53676 ) ( 108873 * )
      NEW M3 ( 108981 52065 ) ( * 53379 )
      NEW M3 ( 108873 53649 ) ( * 53676 )
      NEW M3 ( 108873 53379 ) ( * 53649 )
      NEW M3 ( 96741 56043 ) ( * 56241 )
      NEW M3 ( 96741 55836 ) ( * 56043 )
      NEW M2 ( 96147 56241 ) ( 96741 * )
      NEW M2 ( 108873 53649 ) ( 108891 * )
      NEW M2 ( 108981 53379 ) ( 108999 * )
      NEW M2 ( 108873 53379 ) ( 108981 * )
      NEW M2 ( 108981 52065 ) ( 109053 * )
      NEW M4 ( 108780 55836 ) VIA45
      NEW M4 ( 108780 53676 ) VIA45
      NEW M3 ( 96741 55836 ) VIA34
      NEW M3 ( 108873 53676 ) VIA34
      NEW M2 ( 96741 56241 ) VIA23
      NEW M2 ( 96741 56043 ) VIA23
      NEW M2 ( 108873 53649 ) VIA23
      NEW M2 ( 108981 53379 ) VIA23
      NEW M2 ( 108873 53379 ) VIA23
      NEW M2 ( 108981 52065 ) VIA23
      NEW M1 ( 96147 56241 ) VIA12
      NEW M1 ( 108891 53649 ) VIA12
      NEW M1 ( 108999 53379 ) VIA12
      NEW M1 ( 109053 52065 ) VIA12 ;
    - _014082_ ( g_spare_core\[18\].u_spare.u_flop_0 QN ) ( u_reg_file.win_y_end\[12\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M4 ( 115641 32892 ) ( 121077 * )
      NEW M3 ( 121077 32892 ) ( * 32985 )
      NEW M3 ( 115641 32823 ) ( * 32892 )
      NEW M2 ( 121077 32985 ) ( 121095 * )
      NEW M3 ( 121077 32892 ) VIA34
      NEW M3 ( 115641 32892 ) VIA34
      NEW M2 ( 121077 32985 ) VIA23
      NEW M2 ( 115641 32823 ) VIA23
      NEW M1 ( 121095 32985 ) VIA12 ;
    - _015592_ ( u_reg_file.u_revision.g_bit\[0\].u_high H ) + USE SIGNAL ;
    - _018373_ ( g_spare_core\[18\].u_spare.u_nand_1 Y ) + USE SIGNAL ;
    - _018378_ ( g_spare_core\[18\].u_spare.u_nand_0 Y ) + USE SIGNAL ;
    - _018398_ ( g_spare_core\[18\].u_spare.u_ao22 Y ) + USE SIGNAL ;
    - _034316_ ( g_spare_core\[18\].u_spare.u_inv_0 Y ) + USE SIGNAL ;
    - _034478_ ( g_spare_core\[18\].u_spare.u_oai22 Y ) + USE SIGNAL ;
    - _047713_ ( _103312_ C2 ) ( _100782_ C ) ( _099145_ A ) ( _099092_ A1 ) ( _099077_ B3 ) ( _099077_ B2 ) ( _099075_ B3 )
      ( _099075_ B2 ) ( _099073_ B3 ) ( _099073_ B2 ) ( _099066_ A1 ) ( _094675_ Y ) + USE SIGNAL
      + ROUTED M2 ( 107703 50607 ) RECT ( -41 -9 -5 9 )
      NEW M3 ( 107325 38997 ) RECT ( -9 5 9 23 )
      NEW M4 ( 107292 45948 ) RECT ( 11 -12 61 12 )
      NEW M2 ( 107325 38997 ) RECT ( -23 -9 -5 9 )
      NEW M2 ( 105993 50031 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 105921 50031 ) RECT ( -23 -9 -5 9 )
      NEW M5 ( 107724 47772 ) ( * 50556 )
      NEW M5 ( 107292 45948 ) ( * 47772 )
      NEW M5 ( 107292 43692 ) ( * 45948 )
      NEW M4 ( 107721 50556 ) ( 107724 * )
      NEW M4 ( 105993 50556 ) ( 107721 * )
      NEW M4 ( 107721 47772 ) ( 107724 * )
      NEW M4 ( 107292 47772 ) ( 107721 * )
      NEW M4 ( 107289 45948 ) ( 107292 * )
      NEW M4 ( 107292 43692 ) ( 107469 * )
      NEW M3 ( 107721 50556 ) ( * 50607 )
      NEW M3 ( 107721 47772 ) ( * 47871 )
      NEW M3 ( 107469 42471 ) ( * 43692 )
      NEW M3 ( 107469 38997 ) ( * 42471 )
      NEW M3 ( 107325 37683 ) ( * 38997 )
      NEW M3 ( 107289 45948 ) ( * 45981 )
      NEW M3 ( 105993 50556 ) ( * 50571 )
      NEW M3 ( 105993 50337 ) ( * 50556 )
      NEW M3 ( 105993 50031 ) ( * 50337 )
      NEW M2 ( 107703 50607 ) ( 107721 * )
      NEW M2 ( 105921 50571 ) ( 105993 * )
      NEW M2 ( 105867 50571 ) ( 105921 * )
      NEW M2 ( 105975 50337 ) ( 105993 * )
      NEW M2 ( 105921 50337 ) ( 105975 * )
      NEW M2 ( 105975 50031 ) ( 105993 * )
      NEW M2 ( 105921 50031 ) ( 105975 * )
      NEW M2 ( 107721 47871 ) ( 107757 * )
      NEW M2 ( 107271 45981 ) ( 107289 * )
      NEW M2 ( 107433 42471 ) ( 107469 * )
      NEW M2 ( 107325 38997 ) ( 107469 * )
      NEW M2 ( 107325 37683 ) ( 107703 * )
      NEW M4 ( 107724 50556 ) VIA45
      NEW M4 ( 107724 47772 ) VIA45
      NEW M4 ( 107292 47772 ) VIA45
      NEW M4 ( 107292 45948 ) VIA45
      NEW M4 ( 107292 43692 ) VIA45
      NEW M3 ( 107721 50556 ) VIA34
      NEW M3 ( 105993 50556 ) VIA34
      NEW M3 ( 107721 47772 ) VIA34
      NEW M3 ( 107289 45948 ) VIA34
      NEW M3 ( 107469 43692 ) VIA34
      NEW M2 ( 107721 50607 ) VIA23
      NEW M2 ( 105993 50571 ) VIA23
      NEW M2 ( 105993 50337 ) VIA23
      NEW M2 ( 105993 50031 ) VIA23
      NEW M2 ( 107721 47871 ) VIA23
      NEW M2 ( 107289 45981 ) VIA23
      NEW M2 ( 107469 42471 ) VIA23
      NEW M2 ( 107469 38997 ) VIA23
      NEW M2 ( 107325 38997 ) VIA23
      NEW M2 ( 107325 37683 ) VIA23
      NEW M1 ( 107703 50607 ) VIA12
      NEW M1 ( 105921 50571 ) VIA12
      NEW M1 ( 105867 50571 ) VIA12
      NEW M1 ( 105975 50337 ) VIA12
      NEW M1 ( 105921 50337 ) VIA12
      NEW M1 ( 105975 50031 ) VIA12
      NEW M1 ( 105921 50031 ) VIA12
      NEW M1 ( 107757 47871 ) VIA12
      NEW M1 ( 107271 45981 ) VIA12
      NEW M1 ( 107433 42471 ) VIA12
      NEW M1 ( 107325 38997 ) VIA12
      NEW M1 ( 107703 37683 ) VIA12 ;
    - _052972_ ( _099150_ B3 ) ( _099149_ B3 ) ( _099148_ B3 ) ( _099147_ B3 ) ( _099146_ B3 ) ( _099145_ Y ) + USE SIGNAL
      + ROUTED M3 ( 107685 49527 ) ( * 49869 )
      NEW M3 ( 107181 47907 ) ( * 49527 )
      NEW M3 ( 107181 46125 ) ( * 47907 )
      NEW M3 ( 107181 41427 ) ( * 46125 )
      NEW M3 ( 106533 49527 ) ( * 49833 )
      NEW M2 ( 107685 49869 ) ( 108351 * )
      NEW M2 ( 106461 49833 ) ( 106533 * )
      NEW M2 ( 107181 49527 ) ( 107685 * )
      NEW M2 ( 107055 49527 ) ( 107181 * )
      NEW M2 ( 106533 49527 ) ( 107055 * )
      NEW M2 ( 107163 47907 ) ( 107181 * )
      NEW M2 ( 107181 46125 ) ( 107190 * )
      NEW M2 ( 106785 41427 ) ( 107181 * )
      NEW M2 ( 107685 49869 ) VIA23
      NEW M2 ( 106533 49833 ) VIA23
      NEW M2 ( 107685 49527 ) VIA23
      NEW M2 ( 107181 49527 ) VIA23
      NEW M2 ( 106533 49527 ) VIA23
      NEW M2 ( 107181 47907 ) VIA23
      NEW M2 ( 107181 46125 ) VIA23
      NEW M2 ( 107181 41427 ) VIA23
      NEW M1 ( 108351 49869 ) VIA12
      NEW M1 ( 106461 49833 ) VIA12
      NEW M1 ( 107055 49527 ) VIA12
      NEW M1 ( 107163 47907 ) VIA12
      NEW M1 ( 107190 46125 ) VIA12
      NEW M1 ( 106785 41427 ) VIA12 ;
    - _059290_ ( _106853_ B2 ) ( _105274_ Y ) + USE SIGNAL
      + ROUTED M2 ( 118881 23607 ) RECT ( 5 -9 41 9 )
      NEW M5 ( 113964 23628 ) ( * 26604 )
      NEW M4 ( 113193 26604 ) ( 113964 * )
      NEW M4 ( 113964 23628 ) ( 118881 * )
      NEW M3 ( 118881 23607 ) ( * 23628 )
      NEW M3 ( 113193 26604 ) ( * 31905 )
      NEW M2 ( 113103 31905 ) ( 113193 * )
      NEW M4 ( 113964 26604 ) VIA45
      NEW M4 ( 113964 23628 ) VIA45
      NEW M3 ( 113193 26604 ) VIA34
      NEW M3 ( 118881 23628 ) VIA34
      NEW M2 ( 113193 31905 ) VIA23
      NEW M2 ( 118881 23607 ) VIA23
      NEW M1 ( 113103 31905 ) VIA12
      NEW M1 ( 118881 23607 ) VIA12 ;
    - g_spare_core\[18\].u_spare.tie_high ( g_spare_core\[18\].u_spare.u_tie_high H ) ( g_spare_core\[18\].u_spare.u_nand_1 B ) ( g_spare_core\[18\].u_spare.u_nand_1 A ) ( g_spare_core\[18\].u_spare.u_nand_0 B ) ( g_spare_core\[18\].u_spare.u_nand_0 A ) ( g_spare_core\[18\].u_spare.u_aoi22 B2 ) ( g_spare_core\[18\].u_spare.u_aoi22 B1 )
      ( g_spare_core\[18\].u_spare.u_aoi22 A2 ) ( g_spare_core\[18\].u_spare.u_aoi22 A1 ) ( g_spare_core\[18\].u_spare.u_ao22 B2 ) ( g_spare_core\[18\].u_spare.u_ao22 B1 ) ( g_spare_core\[18\].u_spare.u_ao22 A2 ) ( g_spare_core\[18\].u_spare.u_ao22 A1 ) + USE SIGNAL
      + ROUTED M3 ( 124029 33021 ) ( * 33129 )
      NEW M3 ( 123489 33021 ) ( * 33057 )
      NEW M2 ( 124821 33129 ) ( 125037 * )
      NEW M2 ( 124029 33129 ) ( 124821 * )
      NEW M2 ( 123471 33057 ) ( 123489 * )
      NEW M2 ( 123417 33057 ) ( 123471 * )
      NEW M2 ( 122391 33057 ) ( 123417 * )
      NEW M2 ( 122283 33057 ) ( 122391 * )
      NEW M2 ( 122175 33057 ) ( 122283 * )
      NEW M2 ( 122121 33057 ) ( 122175 * )
      NEW M2 ( 121527 33057 ) ( 122121 * )
      NEW M2 ( 121311 33057 ) ( 121527 * )
      NEW M2 ( 123687 33021 ) ( 124029 * )
      NEW M2 ( 123633 33021 ) ( 123687 * )
      NEW M2 ( 123579 33021 ) ( 123633 * )
      NEW M2 ( 123489 33021 ) ( 123579 * )
      NEW M2 ( 124029 33129 ) VIA23
      NEW M2 ( 123489 33057 ) VIA23
      NEW M2 ( 124029 33021 ) VIA23
      NEW M2 ( 123489 33021 ) VIA23
      NEW M1 ( 125037 33129 ) VIA12
      NEW M1 ( 124821 33129 ) VIA12
      NEW M1 ( 123471 33057 ) VIA12
      NEW M1 ( 123417 33057 ) VIA12
      NEW M1 ( 122391 33057 ) VIA12
      NEW M1 ( 122283 33057 ) VIA12
      NEW M1 ( 122175 33057 ) VIA12
      NEW M1 ( 122121 33057 ) VIA12
      NEW M1 ( 121527 33057 ) VIA12
      NEW M1 ( 121311 33057 ) VIA12
      NEW M1 ( 123687 33021 ) VIA12
      NEW M1 ( 123633 33021 ) VIA12
      NEW M1 ( 123579 33021 ) VIA12 ;
    - g_spare_core\[18\].u_spare.tie_low ( g_spare_core\[18\].u_spare.u_xor B ) ( g_spare_core\[18\].u_spare.u_xor A ) ( g_spare_core\[18\].u_spare.u_tie_low L ) ( g_spare_core\[18\].u_spare.u_oai22 B2 ) ( g_spare_core\[18\].u_spare.u_oai22 B1 ) ( g_spare_core\[18\].u_spare.u_oai22 A2 ) ( g_spare_core\[18\].u_spare.u_oai22 A1 )
      ( g_spare_core\[18\].u_spare.u_nor_1 B ) ( g_spare_core\[18\].u_spare.u_nor_1 A ) ( g_spare_core\[18\].u_spare.u_nor_0 B ) ( g_spare_core\[18\].u_spare.u_nor_0 A ) ( g_spare_core\[18\].u_spare.u_inv_1 A ) ( g_spare_core\[18\].u_spare.u_inv_0 A ) ( g_spare_core\[18\].u_spare.u_buf A ) ( g_spare_core\[18\].u_spare.u_flop_0 D )
      ( g_spare_core\[18\].u_spare.u_flop_1 D ) + USE SIGNAL
      + ROUTED M4 ( 120105 33132 ) ( 121113 * )
      NEW M3 ( 125505 33057 ) ( * 33093 )
      NEW M3 ( 123021 33021 ) ( * 33093 )
      NEW M3 ( 121113 33093 ) ( * 33132 )
      NEW M3 ( 120105 33057 ) ( * 33132 )
      NEW M2 ( 125307 33093 ) ( 125505 * )
      NEW M2 ( 125145 33093 ) ( 125307 * )
      NEW M2 ( 124605 33093 ) ( 125145 * )
      NEW M2 ( 124497 33093 ) ( 124605 * )
      NEW M2 ( 124281 33093 ) ( 124497 * )
      NEW M2 ( 124227 33093 ) ( 124281 * )
      NEW M2 ( 124119 33093 ) ( 124227 * )
      NEW M2 ( 124011 33093 ) ( 124119 * )
      NEW M2 ( 123021 33093 ) ( 124011 * )
      NEW M2 ( 122985 33093 ) ( 123021 * )
      NEW M2 ( 121743 33093 ) ( 122985 * )
      NEW M2 ( 121635 33093 ) ( 121743 * )
      NEW M2 ( 121149 33093 ) ( 121635 * )
      NEW M2 ( 121113 33093 ) ( 121149 * )
      NEW M2 ( 125505 33057 ) ( 125865 * )
      NEW M2 ( 123021 33021 ) ( 123255 * )
      NEW M3 ( 121113 33132 ) VIA34
      NEW M3 ( 120105 33132 ) VIA34
      NEW M2 ( 125505 33093 ) VIA23
      NEW M2 ( 123021 33093 ) VIA23
      NEW M2 ( 121113 33093 ) VIA23
      NEW M2 ( 125505 33057 ) VIA23
      NEW M2 ( 120105 33057 ) VIA23
      NEW M2 ( 123021 33021 ) VIA23
      NEW M1 ( 125307 33093 ) VIA12
      NEW M1 ( 125145 33093 ) VIA12
      NEW M1 ( 124605 33093 ) VIA12
      NEW M1 ( 124497 33093 ) VIA12
      NEW M1 ( 124281 33093 ) VIA12
      NEW M1 ( 124227 33093 ) VIA12
      NEW M1 ( 124119 33093 ) VIA12
      NEW M1 ( 124011 33093 ) VIA12
      NEW M1 ( 122985 33093 ) VIA12
      NEW M1 ( 121743 33093 ) VIA12
      NEW M1 ( 121635 33093 ) VIA12
      NEW M1 ( 121149 33093 ) VIA12
      NEW M1 ( 123255 33021 ) VIA12 ;
    - net3848 ( rebuffer3848 Y ) ( rebuffer3853 A ) ( _101190_ B ) ( _101032_ C ) ( _099146_ C1 ) ( _090250_ A1 ) ( _090249_ A1 )
      ( _090248_ A1 ) ( _090247_ A1 ) ( _090243_ A1 ) ( _090242_ A1 ) ( _090240_ A1 ) ( _087892_ B ) ( rebuffer6995 A ) + USE SIGNAL
      + ROUTED M2 ( 112077 44973 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 110025 47601 ) RECT ( 5 -9 23 9 )
      NEW M2 ( 107217 47871 ) RECT ( -23 -9 -5 9 )
      NEW M4 ( 110025 47628 ) ( 110457 * )
      NEW M4 ( 109341 47628 ) ( 110025 * )
      NEW M4 ( 108513 47628 ) ( 109341 * )
      NEW M4 ( 111681 47580 ) ( 116901 * )
      NEW M4 ( 111465 47148 ) ( 111681 * )
      NEW M4 ( 111681 45612 ) ( 112077 * )
      NEW M3 ( 116901 47439 ) ( * 47580 )
      NEW M3 ( 112077 44973 ) ( * 45612 )
      NEW M3 ( 111681 47601 ) ( * 47637 )
      NEW M3 ( 111681 47580 ) ( * 47601 )
      NEW M3 ( 111681 47148 ) ( * 47580 )
      NEW M3 ( 111681 45612 ) ( * 47148 )
      NEW M3 ( 111465 47061 ) ( * 47148 )
      NEW M3 ( 110457 47628 ) ( * 47637 )
      NEW M3 ( 110025 47601 ) ( * 47628 )
      NEW M3 ( 109341 45477 ) ( * 47628 )
      NEW M3 ( 108513 47169 ) ( * 47628 )
      NEW M3 ( 108117 47169 ) ( * 47331 )
      NEW M3 ( 108117 47097 ) ( * 47169 )
      NEW M3 ( 107469 47331 ) ( * 47871 )
      NEW M3 ( 107469 47097 ) ( * 47331 )
      NEW M3 ( 107469 45207 ) ( * 47097 )
      NEW M2 ( 107217 47871 ) ( 107469 * )
      NEW M2 ( 110457 47637 ) ( 111681 * )
      NEW M2 ( 111681 47601 ) ( 111699 * )
      NEW M2 ( 116901 47439 ) ( 117585 * )
      NEW M2 ( 116883 47439 ) ( 116901 * )
      NEW M2 ( 107919 47331 ) ( 108117 * )
      NEW M2 ( 107271 47331 ) ( 107469 * )
      NEW M2 ( 108117 47169 ) ( 108513 * )
      NEW M2 ( 107919 47097 ) ( 108117 * )
      NEW M2 ( 107469 47097 ) ( 107919 * )
      NEW M2 ( 111465 47061 ) ( 111483 * )
      NEW M2 ( 109269 45477 ) ( 109341 * )
      NEW M2 ( 107163 45207 ) ( 107469 * )
      NEW M3 ( 110457 47628 ) VIA34
      NEW M3 ( 110025 47628 ) VIA34
      NEW M3 ( 109341 47628 ) VIA34
      NEW M3 ( 108513 47628 ) VIA34
      NEW M3 ( 116901 47580 ) VIA34
      NEW M3 ( 111681 47580 ) VIA34
      NEW M3 ( 111681 47148 ) VIA34
      NEW M3 ( 111465 47148 ) VIA34
      NEW M3 ( 112077 45612 ) VIA34
      NEW M3 ( 111681 45612 ) VIA34
      NEW M2 ( 107469 47871 ) VIA23
      NEW M2 ( 111681 47637 ) VIA23
      NEW M2 ( 110457 47637 ) VIA23
      NEW M2 ( 111681 47601 ) VIA23
      NEW M2 ( 110025 47601 ) VIA23
      NEW M2 ( 116901 47439 ) VIA23
      NEW M2 ( 108117 47331 ) VIA23
      NEW M2 ( 107469 47331 ) VIA23
      NEW M2 ( 108513 47169 ) VIA23
      NEW M2 ( 108117 47169 ) VIA23
      NEW M2 ( 108117 47097 ) VIA23
      NEW M2 ( 107469 47097 ) VIA23
      NEW M2 ( 111465 47061 ) VIA23
      NEW M2 ( 109341 45477 ) VIA23
      NEW M2 ( 107469 45207 ) VIA23
      NEW M2 ( 112077 44973 ) VIA23
      NEW M1 ( 107217 47871 ) VIA12
      NEW M1 ( 110457 47637 ) VIA12
      NEW M1 ( 111699 47601 ) VIA12
      NEW M1 ( 110025 47601 ) VIA12
      NEW M1 ( 117585 47439 ) VIA12
      NEW M1 ( 116883 47439 ) VIA12
      NEW M1 ( 107919 47331 ) VIA12
      NEW M1 ( 107271 47331 ) VIA12
      NEW M1 ( 108513 47169 ) VIA12
      NEW M1 ( 107919 47097 ) VIA12
      NEW M1 ( 111483 47061 ) VIA12
      NEW M1 ( 109269 45477 ) VIA12
      NEW M1 ( 107163 45207 ) VIA12
      NEW M1 ( 112077 44973 ) VIA12 ;
    - net3849 ( rebuffer3849 Y ) ( rebuffer3850 A ) ( rebuffer3851 A ) ( _103224_ C ) ( _101186_ B ) ( _101184_ B ) ( _100992_ B )
      ( _099150_ C1 ) ( _099149_ C1 ) ( _099148_ C1 ) ( _090290_ A ) ( _090287_ B ) ( _090285_ A ) ( _090277_ B ) ( _090271_ A )
      ( _090246_ A1 ) ( _090245_ A1 ) ( _090244_ A1 ) ( _090216_ A1 ) ( _090214_ B ) + USE SIGNAL
      + ROUTED M3 ( 117549 48684 ) RECT ( -9 8 9 20 )
      NEW M5 ( 113724 48684 ) RECT ( -12 11 12 28 )
      NEW M5 ( 113724 48656 ) RECT ( -12 -28 12 -15 )
      NEW M5 ( 109164 48684 ) RECT ( -12 11 12 28 )
      NEW M5 ( 109164 48656 ) RECT ( -12 -28 12 -15 )
      NEW M2 ( 107919 49257 ) RECT ( -41 -9 -5 9 )
      NEW M2 ( 104247 50877 ) RECT ( -32 -9 -5 9 )
      NEW M6 ( 109164 48656 ) ( 113724 * )
      NEW M5 ( 113724 48656 ) ( * 48684 )
      NEW M5 ( 109164 48656 ) ( * 48684 )
      NEW M4 ( 104265 50892 ) ( 107397 * )
      NEW M4 ( 93285 50892 ) ( 104265 * )
      NEW M4 ( 107073 49788 ) ( 107397 * )
      NEW M4 ( 106497 49788 ) ( 107073 * )
      NEW M4 ( 113724 48684 ) ( 117549 * )
      NEW M4 ( 109125 48684 ) ( 109164 * )
      NEW M4 ( 108045 48684 ) ( 109125 * )
      NEW M3 ( 117549 48681 ) ( * 48684 )
      NEW M3 ( 109197 53271 ) ( * 53541 )
      NEW M3 ( 109197 53235 ) ( * 53271 )
      NEW M3 ( 109125 48645 ) ( * 48684 )
      NEW M3 ( 109125 48249 ) ( * 48645 )
      NEW M3 ( 108261 53235 ) ( * 54621 )
      NEW M3 ( 108045 49491 ) ( * 49797 )
      NEW M3 ( 108045 49257 ) ( * 49491 )
      NEW M3 ( 108045 48684 ) ( * 49257 )
      NEW M3 ( 107541 51111 ) ( * 53235 )
      NEW M3 ( 107397 50892 ) ( * 51111 )
      NEW M3 ( 107397 49788 ) ( * 50892 )
      NEW M3 ( 107073 49491 ) ( * 49788 )
      NEW M3 ( 106497 49788 ) ( * 49797 )
      NEW M3 ( 104265 50877 ) ( * 50892 )
      NEW M3 ( 93321 56511 ) ( * 57321 )
      NEW M3 ( 93321 56241 ) ( * 56511 )
      NEW M3 ( 93321 54045 ) ( * 56241 )
      NEW M3 ( 93285 50892 ) ( * 54045 )
      NEW M3 ( 92601 57321 ) ( * 57627 )
      NEW M2 ( 92529 57627 ) ( 92601 * )
      NEW M2 ( 92097 57627 ) ( 92529 * )
      NEW M2 ( 93177 57321 ) ( 93321 * )
      NEW M2 ( 92691 57321 ) ( 93177 * )
      NEW M2 ( 92601 57321 ) ( 92691 * )
      NEW M2 ( 93231 56511 ) ( 93321 * )
      NEW M2 ( 93285 56241 ) ( 93321 * )
      NEW M2 ( 108243 54621 ) ( 108261 * )
      NEW M2 ( 93285 54045 ) ( 93321 * )
      NEW M2 ( 109197 53541 ) ( 109215 * )
      NEW M2 ( 109197 53271 ) ( 109215 * )
      NEW M2 ( 108891 53235 ) ( 109197 * )
      NEW M2 ( 108261 53235 ) ( 108891 * )
      NEW M2 ( 107541 53235 ) ( 108261 * )
      NEW M2 ( 107397 51111 ) ( 107541 * )
      NEW M2 ( 104247 50877 ) ( 104265 * )
      NEW M2 ( 108045 49797 ) ( 108297 * )
      NEW M2 ( 106497 49797 ) ( 106515 * )
      NEW M2 ( 107865 49491 ) ( 108045 * )
      NEW M2 ( 107109 49491 ) ( 107865 * )
      NEW M2 ( 107073 49491 ) ( 107109 * )
      NEW M2 ( 107919 49257 ) ( 108045 * )
      NEW M2 ( 117549 48681 ) ( 117585 * )
      NEW M2 ( 109107 48645 ) ( 109125 * )
      NEW M2 ( 109125 48249 ) ( 109161 * )
      NEW M5 ( 113724 48656 ) VIA56
      NEW M5 ( 109164 48656 ) VIA56
      NEW M4 ( 113724 48684 ) VIA45
      NEW M4 ( 109164 48684 ) VIA45
      NEW M3 ( 107397 50892 ) VIA34
      NEW M3 ( 104265 50892 ) VIA34
      NEW M3 ( 93285 50892 ) VIA34
      NEW M3 ( 107397 49788 ) VIA34
      NEW M3 ( 107073 49788 ) VIA34
      NEW M3 ( 106497 49788 ) VIA34
      NEW M3 ( 117549 48684 ) VIA34
      NEW M3 ( 109125 48684 ) VIA34
      NEW M3 ( 108045 48684 ) VIA34
      NEW M2 ( 92601 57627 ) VIA23
      NEW M2 ( 93321 57321 ) VIA23
      NEW M2 ( 92601 57321 ) VIA23
      NEW M2 ( 93321 56511 ) VIA23
      NEW M2 ( 93321 56241 ) VIA23
      NEW M2 ( 108261 54621 ) VIA23
      NEW M2 ( 93321 54045 ) VIA23
      NEW M2 ( 93285 54045 ) VIA23
      NEW M2 ( 109197 53541 ) VIA23
      NEW M2 ( 109197 53271 ) VIA23
      NEW M2 ( 109197 53235 ) VIA23
      NEW M2 ( 108261 53235 ) VIA23
      NEW M2 ( 107541 53235 ) VIA23
      NEW M2 ( 107541 51111 ) VIA23
      NEW M2 ( 107397 51111 ) VIA23
      NEW M2 ( 104265 50877 ) VIA23
      NEW M2 ( 108045 49797 ) VIA23
      NEW M2 ( 106497 49797 ) VIA23
      NEW M2 ( 108045 49491 ) VIA23
      NEW M2 ( 107073 49491 ) VIA23
      NEW M2 ( 108045 49257 ) VIA23
      NEW M2 ( 117549 48681 ) VIA23
      NEW M2 ( 109125 48645 ) VIA23
      NEW M2 ( 109125 48249 ) VIA23
      NEW M1 ( 92529 57627 ) VIA12
      NEW M1 ( 92097 57627 ) VIA12
      NEW M1 ( 93177 57321 ) VIA12
      NEW M1 ( 92691 57321 ) VIA12
      NEW M1 ( 93231 56511 ) VIA12
      NEW M1 ( 93285 56241 ) VIA12
      NEW M1 ( 108243 54621 ) VIA12
      NEW M1 ( 109215 53541 ) VIA12
      NEW M1 ( 109215 53271 ) VIA12
      NEW M1 ( 108891 53235 ) VIA12
      NEW M1 ( 107541 51111 ) VIA12
      NEW M1 ( 104247 50877 ) VIA12
      NEW M1 ( 108297 49797 ) VIA12
      NEW M1 ( 106515 49797 ) VIA12
      NEW M1 ( 107865 49491 ) VIA12
      NEW M1 ( 107109 49491 ) VIA12
      NEW M1 ( 107919 49257 ) VIA12
      NEW M1 ( 117585 48681 ) VIA12
      NEW M1 ( 109107 48645 ) VIA12
      NEW M1 ( 109161 48249 ) VIA12 ;
    - u_reg_file.u_revision.g_bit\[0\].low ( u_reg_file.u_revision.g_bit\[0\].u_low L ) ( _101000_ B1 ) + USE SIGNAL
      + ROUTED M5 ( 119724 28880 ) RECT ( -12 15 12 28 )
      NEW M5 ( 96300 28880 ) RECT ( -12 -28 12 -15 )
      NEW M3 ( 96057 31404 ) RECT ( -9 8 9 20 )
      NEW M6 ( 96300 28880 ) ( 119724 * )
      NEW M5 ( 119724 28764 ) ( * 28880 )
      NEW M5 ( 96300 28880 ) ( * 31404 )
      NEW M4 ( 96057 31404 ) ( 96300 * )
      NEW M4 ( 119724 28764 ) ( 120213 * )
      NEW M3 ( 120213 28764 ) ( * 28773 )
      NEW M3 ( 96057 31401 ) ( * 31404 )
      NEW M2 ( 96039 31401 ) ( 96057 * )
      NEW M2 ( 120213 28773 ) ( 120609 * )
      NEW M5 ( 119724 28880 ) VIA56
      NEW M5 ( 96300 28880 ) VIA56
      NEW M4 ( 96300 31404 ) VIA45
      NEW M4 ( 119724 28764 ) VIA45
      NEW M3 ( 96057 31404 ) VIA34
      NEW M3 ( 120213 28764 ) VIA34
      NEW M2 ( 96057 31401 ) VIA23
      NEW M2 ( 120213 28773 ) VIA23
      NEW M1 ( 96039 31401 ) VIA12
      NEW M1 ( 120609 28773 ) VIA12 ;
END NETS

END DESIGN

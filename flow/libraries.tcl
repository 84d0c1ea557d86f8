# Technology, cells and the SRAM at the slow corner
set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libdir/fakeram_256x128.lib

# Technology, cells and the SRAM; the slow corner, and the fast one where a
# stage names it in timing_corners before this file
set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

if {![info exists timing_corners]} {
    set timing_corners {SS}
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set where [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        read_liberty {*}$where $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$where $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$where $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$where $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$where $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAM has one typical view, which serves every corner.
    read_liberty {*}$where $libdir/fakeram_256x128.lib
}

# Synthesis of venosa_hdr at the slow corner
set out $env(SYNTH_OUT)
set libdir $env(PLATFORM_DIR)/lib/NLDM

# Libraries
# LVT comes first so that flip-flops and buffers default to it; SLVT is there
# for the paths that need it. The macro's view is last, since the first file
# sets the units (ps, fF).
foreach vt {LVT SLVT} {
    read_liberty \
        $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libdir/fakeram_256x128.lib
read_lef -tech $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cells barred
# DFFHQx4 has no scan twin, scan cells come in after the floorplan, and the
# weak xp/x1p cells crowd the pins.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Design
# The lane count is the RTL's own unless a run names one.
set parameters [list]
if {$env(CORRECTOR_LANES) ne ""} {
    lappend parameters -parameter CORRECTOR_LANES=$env(CORRECTOR_LANES)
}
read_rtl -top venosa_hdr {*}$parameters {*}$env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(THREADS)
if {$env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy -in_place {*}$env(KEEP_UNITS)
}

# Spare cells and revision ties
# Both stay as written: a spare's outputs are open, and a revision tie is a
# constant that would otherwise be folded into the read mux.
set_dont_touch [get_cells {g_spare_core[*].u_spare.* g_spare_reg[*].u_spare.* u_reg_file.u_revision.g_bit[*].*}]
set_dont_touch [get_nets {g_spare_core[*].u_spare.tie_* g_spare_reg[*].u_spare.tie_*}]
set_dont_touch [get_nets {u_reg_file.u_revision.g_bit[*].high u_reg_file.u_revision.g_bit[*].low u_reg_file.revision[*]}]

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages

# Results
write_netlist $out/venosa_hdr.v
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
write_register_record $out/registers.tsv

# Timing model of one mode at one corner
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/flow/libraries.tcl
set views $::env(VIEWS)
set name venosa_hdr_${mode}_$corner

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_spef $views/venosa_hdr_$corner.spef

# Timing model
# The constraints are the mode's own without set_driving_cell, which the model
# would otherwise add to every arc from a port.
read_sdc $::env(SDC_FILE)

# A clock on several ports is made one clock a port. The model relates every
# arc of a clock to its first port and takes the other ports' slew at the ends
# of its range, which put the shift model's clk_reg arcs up to 40 ps off.
foreach clock [all_clocks] {
    set scale [expr {[get_property $clock period] / [$clock period]}]
    set waveform [lmap edge [$clock waveform] {expr {$edge * $scale}}]
    foreach port [lrange [get_property $clock sources] 1 end] {
        create_clock -name [get_property $clock name]_[get_full_name $port] -period [get_property $clock period] \
            -waveform $waveform $port
    }
}
set_propagated_clock [all_clocks]
write_timing_model -library_name $name $views/$name.lib

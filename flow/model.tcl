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
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $name $views/$name.lib

# Hold in the shift mode on extracted wires, after the functional repair
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/5_1_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB*}

lassign [split $signal_layers -] bottom top
repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed]

set reports $::env(RESULTS)/reports
report_worst_slack -max -digits 1 > $reports/5_route_shift_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_route_shift_wns.txt

write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def

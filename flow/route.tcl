# Global routing, timing repair on its parasitics, detailed routing
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB*}
set_max_fanout $max_fanout [current_design]
set reports $::env(RESULTS)/reports

# Global routing
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_wns.txt
report_tns -digits 1 >> $reports/5_1_grt_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_wns.txt

# Detailed routing
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Repair on extracted wires
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed]
report_worst_slack -max -digits 1 > $reports/5_route_wns.txt
report_tns -digits 1 >> $reports/5_route_wns.txt
report_worst_slack -min -digits 1 >> $reports/5_route_wns.txt

write_db $::env(RESULTS)/5_1_route.odb
write_def $::env(RESULTS)/5_1_route.def

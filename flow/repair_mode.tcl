# Timing repair behind the clock tree, under the constraints of one mode
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/$::env(REPAIR_FROM).odb
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB*}
set_max_fanout $max_fanout [current_design]

# Repair
# Setup in the functional mode only: shift runs at 10 ns and needs hold alone.
estimate_parasitics -placement
if {$::env(REPAIR_MODE) eq "func"} {
    repair_timing -setup -setup_margin $tree_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
set reports $::env(RESULTS)/reports
set name $::env(REPAIR_TO)_$::env(REPAIR_MODE)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/${name}_wns.txt
report_tns -digits 1 >> $reports/${name}_wns.txt
report_worst_slack -min -digits 1 >> $reports/${name}_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/${name}_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/${name}_endpoints.txt
report_clock_latency > $reports/${name}_latency.txt
report_design_area

write_db $::env(RESULTS)/$::env(REPAIR_TO).odb
write_def $::env(RESULTS)/$::env(REPAIR_TO).def

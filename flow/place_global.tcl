# Scan stitch, then the timing-driven global placement
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/3_1_first.odb
set scan_plan $::env(RESULTS)/scan_chains.tcl
source $::env(FLOW_DIR)/flow/scan_stitch.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

global_connect
write_db $::env(RESULTS)/3_2_global.odb
write_def $::env(RESULTS)/3_2_global.def
write_verilog $::env(RESULTS)/3_2_global.v

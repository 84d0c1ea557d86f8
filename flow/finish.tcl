# Fill, final database, DEF and netlist, and timing on extracted wires
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill
# Fillers only: decap cells put in after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# Timing on extracted wires
set reports $::env(RESULTS)/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/6_final_wns.txt
report_tns -digits 1 >> $reports/6_final_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/6_final_endpoints.txt
report_clock_latency -clock clk_core > $reports/6_final_latency.txt
report_design_area > $reports/6_final_area.txt

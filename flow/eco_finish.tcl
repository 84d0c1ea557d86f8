# Metal fix: final database, DEF and netlist of the spliced layout, its checks,
# and timing on extracted wires
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_def $::env(ECO_RESULTS)/2_route.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(ECO_RESULTS)/reports

check_placement -verbose
check_antennas -report_file $reports/eco_antennas.txt

# Design rules over the whole routed die, the held nets included
drt::check_drc -output_file $reports/eco_drc.rpt

write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/6_final_wns.txt
report_tns -digits 1 >> $reports/6_final_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/6_final_endpoints.txt

# Paths through the fix: each pin that the change list moves onto a net
set fix_pins {}
set stream [open $::env(ECO_CHANGES)]
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] kind instance pin
    if {$kind in {connect cut}} {
        lappend fix_pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$pin]
    }
}
close $stream
report_checks -path_delay max -through $fix_pins -format full_clock_expanded -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -through $fix_pins -format full_clock_expanded -digits 1 >> $reports/eco_paths.txt
report_clock_latency -clock clk_core > $reports/6_final_latency.txt
report_design_area > $reports/6_final_area.txt

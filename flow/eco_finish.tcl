# ECO: fill, final database, DEF and netlist, timing on extracted wires and the ECO's figures
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
source $::env(FLOW_DIR)/flow/eco_common.tcl

set results $::env(RESULTS)
read_db $results/5_route.odb
eco_read_snapshot $results/eco_start.tsv
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill
# Fillers only: decap cells put in after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
    puts [join [lrange $moved 0 19] \n]
    error "eco: [llength $moved] start cells moved"
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Figures against the start, and the new cells for the picture
set reports $results/reports
lassign [eco_figures $block] added removed resized moved_count
set rerouted [llength [eco_changed_nets $block]]
set figures [open $reports/eco_figures.txt w]
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_resized $resized"
puts $figures "cells_moved $moved_count"
puts $figures "nets_rerouted $rerouted"
close $figures
set cells [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![info exists start_inst([$inst getName])] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $cells [$inst getName]
    }
}
close $cells
puts "eco: $added cells added, $removed removed, $resized resized, $moved_count moved, $rerouted nets rerouted"

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/6_final_wns.txt
report_tns -digits 1 >> $reports/6_final_wns.txt
report_worst_slack -min -digits 1 >> $reports/6_final_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/6_final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/6_final_endpoints.txt
report_clock_latency -clock clk_core > $reports/6_final_latency.txt
report_design_area > $reports/6_final_area.txt

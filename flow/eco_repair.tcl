# ECO: timing repair of the changed nets under one mode, on global-route parasitics
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
source $::env(FLOW_DIR)/flow/eco_common.tcl

set results $::env(RESULTS)
set mode $::env(REPAIR_MODE)
read_db $results/$::env(REPAIR_FROM).odb
eco_read_snapshot $results/eco_start.tsv
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB*}
set_max_fanout $max_fanout [current_design]
set reports $results/reports
set name $::env(REPAIR_TO)_$mode

# Global routing of the whole die, for the parasitics
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/${name}_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only the changed nets and the new cells may change: the start cells and
# every other net are held.
set changed [eco_changed_nets $block]
foreach net $changed {
    set free([$net getName]) 1
}
set held_nets 0
foreach net [$block getNets] {
    if {![info exists free([$net getName])]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set held_cells 0
foreach inst [$block getInsts] {
    if {[info exists start_inst([$inst getName])]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
puts "eco: [llength $changed] changed nets free, $held_nets nets and $held_cells start cells held"

# Repair
# Setup in the functional mode only: shift runs at 10 ns and needs hold alone.
# The changed nets are repaired for hold to 15 ps, not the flow's 10: the
# sign-off's extraction reads the ECO's short paths a few ps below this
# session's, and 15 keeps them above release 1.1's worst hold.
set eco_hold_margin 15
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin

# New cells legalised around the locked start cells
foreach inst [$block getInsts] {
    if {[info exists start_inst([$inst getName])]} {
        set status([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name_inst [array names status] {
    [$block findInst $name_inst] setPlacementStatus $status($name_inst)
}
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/${name}_congestion_repair.rpt

set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
    puts [join [lrange $moved 0 19] \n]
    error "eco: [llength $moved] start cells moved"
}

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/${name}_wns.txt
report_tns -digits 1 >> $reports/${name}_wns.txt
report_worst_slack -min -digits 1 >> $reports/${name}_wns.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/${name}_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/${name}_endpoints.txt
lassign [eco_figures $block] added removed resized moved_count
puts "eco: after the $mode repair $added cells added, $removed removed, $resized resized, $moved_count moved"

write_db $results/$::env(REPAIR_TO).odb
write_def $results/$::env(REPAIR_TO).def

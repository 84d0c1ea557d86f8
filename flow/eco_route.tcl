# ECO: the changed nets routed again, then repair on extracted wires under one mode
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
source $::env(FLOW_DIR)/flow/eco_common.tcl

set results $::env(RESULTS)
set mode $::env(ROUTE_MODE)
read_db $results/$::env(ROUTE_FROM).odb
eco_read_snapshot $results/eco_start.tsv
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_dont_use {HB*}
set reports $results/reports
lassign [split $signal_layers -] bottom top

proc hold_unchanged {block changed} {
    global start_inst
    foreach net $changed {
        set free([$net getName]) 1
    }
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {![info exists free([$net getName])]}]
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [info exists start_inst([$inst getName])]
    }
}

proc release_all {block} {
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
}

# Wires of every net whose pins changed or moved, and of the new nets
if {$mode eq "func"} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    set changed [eco_changed_nets $block]
    set destroyed 0
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
    puts "eco: [llength $changed] nets to route, $destroyed of them had wires"

    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
}

# Repair on extracted wires, the changed nets only, to the hold margin of the
# ECO's repair stage
set eco_hold_margin 15
set changed [eco_changed_nets $block]
hold_unchanged $block $changed
if {$mode eq "func"} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed]
} else {
    repair_routed_timing -hold_margin $eco_hold_margin -skip_design \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -or_seed $route_seed]
}
release_all $block

set moved [eco_moved_cells $block]
if {[llength $moved] > 0} {
    puts [join [lrange $moved 0 19] \n]
    error "eco: [llength $moved] start cells moved"
}

# Reports
set name $::env(ROUTE_TO)_$mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1 > $reports/${name}_wns.txt
report_tns -digits 1 >> $reports/${name}_wns.txt
report_worst_slack -min -digits 1 >> $reports/${name}_wns.txt
lassign [eco_figures $block] added removed resized moved_count
puts "eco: after the $mode route [llength [eco_changed_nets $block]] nets differ from the start, $added cells added,\
    $removed removed, $resized resized, $moved_count moved"

write_db $results/$::env(ROUTE_TO).odb
write_def $results/$::env(ROUTE_TO).def

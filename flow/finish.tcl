# Fill, final database, DEF and netlist, and timing on extracted wires
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# SRAM launch leaves on the routed wires
# The tree holds these leaves near the mean on the placement estimate, and a
# routed leaf can drift up to 10 ps from there (15 ps late in the layout of
# commit 5106769, the skew schedule's whole margin). A leaf still more than the
# trim from the mean is moved by its buffer's threshold voltage: a late LVT
# buffer becomes SLVT, an early SLVT one LVT. Both have the same outline and
# pins, so the routing stands. A swap that does not bring the leaf nearer the
# mean is undone.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/5_route.spef
read_spef $::env(RESULTS)/5_route.spef
source $::env(FLOW_DIR)/flow/sram_launch_leaves.tcl
set arrivals [list]
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master && $arrival < 1e29} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set trimmed 0
dict for {name pins} [sram_launch_leaves] {
    lassign [launch_spread $pins $mean] early late
    set worst [expr {max(-$early, $late)}]
    if {$worst <= $sram_launch_trim} {
        continue
    }
    set leaf [$block findInst $name]
    set master [[$leaf getMaster] getName]
    if {$late > -$early && [string match *_L $master]} {
        set other [string replace $master end end SL]
    } elseif {-$early > $late && [string match *_SL $master]} {
        set other [string replace $master end-1 end L]
    } else {
        puts "clock: leaf $name is [format %.1f $worst] ps off the mean and has no threshold voltage to move to"
        continue
    }
    $leaf swapMaster [[ord::get_db] findMaster $other]
    lassign [launch_spread $pins $mean] early late
    set moved [expr {max(-$early, $late)}]
    if {$moved < $worst} {
        puts "clock: leaf $name of [llength $pins] SRAM launch registers moved from [format %.1f $worst]\
            to [format %.1f $moved] ps off the mean by $other"
        incr trimmed
    } else {
        $leaf swapMaster [[ord::get_db] findMaster $master]
    }
}
puts "clock: $trimmed leaves of SRAM launch registers trimmed on the routed wires"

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

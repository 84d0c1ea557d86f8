# Clock tree: registers balanced from the west-edge root, SRAMs hung early
set timing_corners {SS FF}
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform prices clock wires at 51 ohm/um; the tree runs on M5 (19).
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# SRAMs off the tree
# The tree builder would give the SRAMs a macro tree of their own; they are
# taken off and hung on the register tree at the planned early point.
set srams [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# Mean register arrival
set arrivals [list]
foreach pin [get_pins -of_objects [get_cells -hier -filter "is_sequential == 1"] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < 1e29} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $sram_clock_offset}]
puts "clock: mean register arrival [format %.1f $mean] ps over [llength $arrivals] pins, SRAM target [format %.1f $target] ps"

# SRAMs on the tree
# Each SRAM gets a buffer of its own in its pin channel, fed from the tree net
# whose arrival, plus the delay from that net to the SRAM, comes nearest the
# target. That delay is first a guess by distance, then measured, so the
# choice is made four times.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
# Taps are the buffers of the clk_core tree ahead of any clock gate, named by
# the tree builder after the root net; a gated branch would stop the SRAMs.
set root [[[$block findBTerm clk_core] getNet] getName]
set taps [list]
foreach inst [$block getInsts] {
    if {[string match "clkbuf_*_$root" [$inst getName]]} {
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        lappend taps [list $inst $arrival]
    }
}
set buffers [list]
foreach sram $srams {
    set index [llength $buffers]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] - px py
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$px + $side * 3000}] $py
    $buffer setPlacementStatus PLACED
    lappend buffers [list $sram $buffer {}]
}

foreach round {1 2 3 4} {
    set placed [list]
    foreach entry $buffers {
        lassign $entry sram buffer lag
        lassign [$buffer getLocation] bx by
        set best {}
        set best_cost 1e30
        foreach tap $taps {
            lassign $tap inst arrival
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]
            set delay [expr {$lag eq "" ? $sram_buffer_delay + 0.3 * $distance : $lag}]
            set cost [expr {abs($arrival + $delay - $target) + 0.01 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $tap
            }
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[[lindex $best 0] findITerm Y] getNet]
        lappend placed [list $sram $buffer [lindex $best 1]]
    }
    estimate_parasitics -placement
    set buffers [list]
    foreach entry $placed {
        lassign $entry sram buffer tap_arrival
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        lappend buffers [list $sram $buffer [expr {$arrival - $tap_arrival}]]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM clock report
set report [open $::env(RESULTS)/reports/4_cts_sram_clock.txt w]
puts $report "mean register arrival [format %.1f $mean] ps, planned SRAM offset $sram_clock_offset ps"
puts $report "sram arrival_ps offset_ps"
foreach sram $srams {
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    puts $report "[$sram getName] [format %.1f $arrival] [format %.1f [expr {$mean - $arrival}]]"
}
close $report

# clk_reg latency matched to clk_core
# In shift both ports carry clk_shift, so the crossing registers and the
# clk_reg scan chain see the difference of the two trees as skew. A chain of
# buffers ahead of the clk_reg tree brings its mean arrival to clk_core's.
set reg_root [[$block findBTerm clk_reg] getNet]
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set port_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMax]
for {set stage 0} {$stage < $clock_delay_stages} {incr stage} {
    set reg_arrivals [list]
    foreach pin [get_pins -of_objects [get_cells -hier -filter "is_sequential == 1"] -filter "is_register_clock == 1"] {
        if {[get_property [get_property $pin clocks] name] eq "clk_reg"} {
            lappend reg_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set reg_mean [expr {[tcl::mathop::+ {*}$reg_arrivals] / [llength $reg_arrivals]}]
    if {$mean - $reg_mean < $clock_delay_step / 2.0} {
        break
    }
    set loads [$reg_root getITerms]
    set delay [odb::dbInst_create $block $delay_master clk_reg_delay_$stage]
    set delayed [odb::dbNet_create $block clk_reg_delayed_$stage]
    $delayed setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $delayed
    }
    [$delay findITerm A] connect $reg_root
    [$delay findITerm Y] connect $delayed
    $delay setLocation $port_x [expr {$port_y + 3000 + 1000 * $stage}]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
}
puts "clock: clk_reg mean arrival [format %.1f $reg_mean] ps after $stage delay buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Reports
set reports $::env(RESULTS)/reports
report_clock_latency > $reports/4_1_tree_latency.txt
report_design_area

write_db $::env(RESULTS)/4_1_tree.odb
write_def $::env(RESULTS)/4_1_tree.def

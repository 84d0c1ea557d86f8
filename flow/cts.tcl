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

# The spare flip-flops are leaves like any other.
source $::env(FLOW_DIR)/flow/spare_cells.tcl
release_spare_flops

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
set target [expr {$mean - $sram_clock_offset + $sram_route_allowance}]
puts "clock: mean register arrival [format %.1f $mean] ps over [llength $arrivals] pins, SRAM target [format %.1f $target] ps"

# SRAM clock branch
# The SRAMs hang on a branch of their own from the first buffer of the tree:
# a trunk buffer at the top of the middle pin channel drives one buffer at the
# top of each pair's channel, beside the two clock pins. A pair that comes
# out early by more than half a delay buffer gets one more ahead of its
# buffer, round by round, until it lands nearest the target.
set root [[[$block findBTerm clk_core] getNet] getName]
set first [$block findInst clkbuf_0_$root]
if {$first eq "NULL"} {
    error "clock: no first tree buffer clkbuf_0_$root"
}
set pairs [dict create]
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] - px py
    set channel [expr {[$sram getOrient] eq "MY" ? $px + $sram_channel_half : $px - $sram_channel_half}]
    dict lappend pairs [expr {round($channel)}] $sram
}
set channels [lsort -integer [dict keys $pairs]]
set middle [lindex $channels [expr {[llength $channels] / 2}]]
set top_y [expr {$py - 2000}]

set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trunk_buffer] sram_clk_trunk]
set trunk_net [odb::dbNet_create $block sram_trunk_clk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [[$first findITerm Y] getNet]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation $middle [expr {$top_y - 3000}]
$trunk setPlacementStatus PLACED

set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set branches [list]
foreach channel $channels {
    set index [llength $branches]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    foreach sram [dict get $pairs $channel] {
        [$sram findITerm clk] connect $net
    }
    $buffer setLocation $channel $top_y
    $buffer setPlacementStatus PLACED
    lappend branches [list $buffer [dict get $pairs $channel] 0]
}

set step 0
for {set round 0} {$round < $sram_delay_rounds} {incr round} {
    estimate_parasitics -placement
    set grown 0
    set next [list]
    foreach branch $branches {
        lassign $branch buffer pair length last settled
        set arrival 0
        foreach sram $pair {
            set arrival [expr {max($arrival, [get_property [get_pins [$sram getName]/clk] arrival_max_rise])}]
        }

        # A delay buffer is worth 15 to 20 ps here, more than its nominal step,
        # so the last one comes out again if it took the pair further from the
        # target than it was without it.
        if {$last ne ""} {
            lassign $last delay feed delayed before
            if {abs($target - $arrival) >= abs($target - $before)} {
                set input [$buffer findITerm A]
                $input disconnect
                $input connect $feed
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delayed
                incr length -1
                lappend next [list $buffer $pair $length "" 1]
                incr grown
                continue
            }
        }

        set last ""
        if {$settled ne 1 && $target - $arrival > $sram_delay_step / 2.0} {
            set input [$buffer findITerm A]
            set feed [$input getNet]
            $input disconnect
            set delay [odb::dbInst_create $block $delay_master sram_clkdly_[incr step]]
            set delayed [odb::dbNet_create $block sram_delayed_clk_$step]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delayed
            $input connect $delayed
            lassign [$buffer getLocation] bx by
            $delay setLocation $bx [expr {$by - 1500 * ($length + 1)}]
            $delay setPlacementStatus PLACED
            set last [list $delay $feed $delayed $arrival]
            incr length
            incr grown
        }
        lappend next [list $buffer $pair $length $last $settled]
    }
    set branches $next
    if {$grown == 0} {
        break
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

keep_spares

# Reports
set reports $::env(RESULTS)/reports
report_clock_latency > $reports/4_1_tree_latency.txt
report_design_area

write_db $::env(RESULTS)/4_1_tree.odb
write_def $::env(RESULTS)/4_1_tree.def

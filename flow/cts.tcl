# Clock tree: registers balanced from the west-edge root, SRAM gates hung early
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

# SRAM gates off the tree
# Each SRAM's clock comes from its own clock gate. The tree builder would
# balance the macro pins behind the gates with the registers, so the gates
# are taken off and hung on the register tree at the planned early point.
set srams [list]
set gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock: [$inst getName] is not clocked by a clock gate"
    }
    lappend srams $inst
    dict set gates [$inst getName] $gate
    [[$inst findITerm clk] getNet] setSigType CLOCK
    [$gate findITerm CLK] disconnect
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

# Leaves of the registers that launch into the SRAMs
# The skew schedule holds these registers at the mean, and the tree builder
# may leave a leaf well off it, since it spends skew on timing. A leaf with a
# launching register more than the aim from the mean takes the delay cell
# ahead of its buffer that brings its launching registers nearest the mean,
# if one does.
source $::env(FLOW_DIR)/flow/sram_launch_leaves.tcl
set leaves [sram_launch_leaves]

set held 0
dict for {name pins} $leaves {
    set leaf [$block findInst $name]
    set spread [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
    set worst [expr {max(abs([tcl::mathfunc::min {*}$spread]), abs([tcl::mathfunc::max {*}$spread]))}]
    if {$worst <= $sram_launch_aim} {
        continue
    }
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_delay_cells 0]] launch_clkdly_$held]
    set delayed [odb::dbNet_create $block launch_delayed_clk_$held]
    $delayed setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delayed
    $input disconnect
    $input connect $delayed
    lassign [$leaf getLocation] lx ly
    $delay setLocation $lx [expr {$ly - 1000}]
    $delay setPlacementStatus PLACED
    set best ""
    set best_worst $worst
    foreach cell $sram_delay_cells {
        $delay swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set spread [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
        set candidate [expr {max(abs([tcl::mathfunc::min {*}$spread]), abs([tcl::mathfunc::max {*}$spread]))}]
        if {$candidate < $best_worst} {
            set best $cell
            set best_worst $candidate
        }
    }
    if {$best eq ""} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
    } else {
        $delay swapMaster [[ord::get_db] findMaster $best]
        puts "clock: leaf $name of [llength $pins] SRAM launch registers moved from [format %.1f $worst]\
            to [format %.1f $best_worst] ps off the mean by $best"
        incr held
    }
}
estimate_parasitics -placement
puts "clock: $held leaves of SRAM launch registers delayed"

# SRAM clock branch
# The SRAM gates hang on a branch of their own from the first buffer of the
# tree: a trunk buffer at the top of the middle pin channel drives the ten
# gates, each beside its macro's clock pin. A gate whose macro comes out early
# gets delay cells ahead of its clock input until the macro lands nearest the
# target.
set root [[[$block findBTerm clk_core] getNet] getName]
set first [$block findInst clkbuf_0_$root]
if {$first eq "NULL"} {
    error "clock: no first tree buffer clkbuf_0_$root"
}
set channels [list]
foreach sram $srams {
    lassign [[$sram findITerm clk] getAvgXY] - px py
    lappend channels [expr {round([$sram getOrient] eq "MY" ? $px + $sram_channel_half : $px - $sram_channel_half)}]
}
set middle [lindex [lsort -integer $channels] [expr {[llength $channels] / 2}]]
set top_y [expr {$py - 2000}]

set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $sram_trunk_buffer] sram_clk_trunk]
set trunk_net [odb::dbNet_create $block sram_trunk_clk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect [[$first findITerm Y] getNet]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation $middle [expr {$top_y - 3000}]
$trunk setPlacementStatus PLACED

# Each gate stands between its macro's clock pin and the channel centre, and
# drives the pin with no buffer.
foreach sram $srams channel $channels {
    set gate [dict get $gates [$sram getName]]
    [$gate findITerm CLK] connect $trunk_net
    lassign [[$sram findITerm clk] getAvgXY] - px py
    $gate setLocation [expr {round($px + $sram_gate_inset * ($channel - $px))}] [expr {$py - 1000}]
    $gate setPlacementStatus PLACED
}

# Delay ahead of each gate
# One stage at a time, every gate tries each delay cell ahead of its clock
# input and keeps the one that brings its macro and its own clock pin nearest
# their targets, judged by the larger of the two errors, or none. A delay cell
# also sharpens the slew at the gate, which then switches faster, so the
# cells' steps here (13 to 31 ps) are not their nominal delays. A gate left on
# the trunk's slow slew takes about 12 ps longer, and judged by its macro alone
# it stood 17 ps early against its own plan once routed. Cells added to one
# gate change the trunk's load and the others' arrivals, so a second sweep
# lets every gate try again.
set gate_target [expr {$target - ($sram_gate_offset - $sram_clock_offset)}]
proc gate_error {name gate} {
    global target gate_target
    set macro_error [expr {abs($target - [get_property [get_pins $name/clk] arrival_max_rise])}]
    set gate_error [expr {abs($gate_target - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise])}]
    return [expr {max($macro_error, $gate_error)}]
}
set step 0
set stages [dict create]
foreach name [dict keys $gates] {
    dict set stages $name 0
}
for {set sweep 0} {$sweep < $sram_delay_sweeps} {incr sweep} {
    set open_gates [dict keys $gates]
    while {[llength $open_gates] > 0} {
        set still_open [list]
        foreach name $open_gates {
            if {[dict get $stages $name] >= $sram_delay_stages} {
                continue
            }
            set gate [dict get $gates $name]
            set input [$gate findITerm CLK]
            set feed [$input getNet]
            estimate_parasitics -placement
            set best_error [gate_error $name $gate]
            set best ""
            lassign [$gate getLocation] gx gy
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_delay_cells 0]] \
                sram_clkdly_[incr step]]
            set delayed [odb::dbNet_create $block sram_delayed_clk_$step]
            $delayed setSigType CLOCK
            [$delay findITerm A] connect $feed
            [$delay findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            $delay setLocation $gx [expr {$gy - 1500 * ([dict get $stages $name] + 1)}]
            $delay setPlacementStatus PLACED
            foreach cell $sram_delay_cells {
                $delay swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set error [gate_error $name $gate]
                if {$error < $best_error} {
                    set best_error $error
                    set best $cell
                }
            }
            if {$best eq ""} {
                $input disconnect
                $input connect $feed
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delayed
            } else {
                $delay swapMaster [[ord::get_db] findMaster $best]
                dict incr stages $name
                lappend still_open $name
            }
    }
    set open_gates $still_open
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# SRAM clock report
set report [open $::env(RESULTS)/reports/4_cts_sram_clock.txt w]
puts $report "mean register arrival [format %.1f $mean] ps, planned SRAM offset $sram_clock_offset ps"
puts $report "sram arrival_ps offset_ps gate_arrival_ps gate_delay_ps"
foreach sram $srams {
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    set gate [dict get $gates [$sram getName]]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    puts $report "[$sram getName] [format %.1f $arrival] [format %.1f [expr {$mean - $arrival}]]\
        [format %.1f $gate_arrival] [format %.1f [expr {$arrival - $gate_arrival}]]"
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

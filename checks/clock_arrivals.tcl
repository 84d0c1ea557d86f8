# Clock arrival at every register, SRAM clock pin and SRAM clock gate, one corner a session
set timing_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl
set_thread_count 4

read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/checks/rename_nets.tcl
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Registers on port paths, and those around the SRAMs
set ports_in [list]
foreach port [all_inputs] {
    set name [get_name $port]
    if {![string match clk_* $name] && ![string match rst_* $name] && ![string match scan_* $name]} {
        lappend ports_in $port
    }
}
set ports_out [list]
foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
        lappend ports_out $port
    }
}
set srams [get_cells -hier -filter "ref_name == $macro_master"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

proc names {cells} {
    set found [dict create]
    foreach cell $cells {
        dict set found [get_full_name $cell] 1
    }
    return $found
}
set from_port [names [get_fanout -from $ports_in -endpoints_only -only_cells -flat]]
set to_port [names [get_fanin -to $ports_out -startpoints_only -only_cells -flat]]
set to_sram [names [get_fanin -to $sram_inputs -startpoints_only -only_cells -flat]]
set from_sram [names [get_fanout -from $sram_outputs -endpoints_only -only_cells -flat]]

# Arrivals
# Early and late arrivals both carry the SDC's derates; the checks take their
# mean as the latency of the tree.
set out [open $::env(ARRIVALS) w]
puts $out "kind\tclock\tinstance\tpin\tearly_ps\tlate_ps\tfrom_port\tto_port\tto_sram\tfrom_sram\tslew_ps"
foreach clock {clk_core clk_reg} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $macro_master} {
            continue
        }
        set name [get_full_name $cell]
        set flags [lmap set [list $from_port $to_port $to_sram $from_sram] {dict exists $set $name}]
        puts $out [join [list register $clock $name [get_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] {*}$flags \
            [get_property $pin slew_max]] \t]
    }
}
foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "name == clk"]
    puts $out [join [list sram clk_core [get_full_name $sram] clk \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] 0 0 0 0 \
        [get_property $pin slew_max]] \t]
}

# The clock gate in front of each SRAM
foreach sram $srams {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $sram -filter "name == clk"]] \
        -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {[llength $driver] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
        error "arrivals: [get_full_name $sram] is not clocked by a clock gate"
    }
    set pin [get_pins -of_objects $gate -filter "name == CLK"]
    puts $out [join [list gate clk_core [get_full_name $gate] CLK \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] 0 0 0 0 \
        [get_property $pin slew_max]] \t]
}
close $out
puts "arrivals: $::env(CORNER) written to $::env(ARRIVALS)"

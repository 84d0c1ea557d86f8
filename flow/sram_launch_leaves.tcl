# Leaf clock buffers of the registers that launch into the SRAMs, each with
# those registers' clock pins
proc sram_launch_leaves {} {
    global macro_master
    set sram_inputs [get_pins -of_objects [get_cells -hier -filter "ref_name == $macro_master"] \
        -filter "direction == input && name != clk"]
    set leaves [dict create]
    foreach cell [get_fanin -to $sram_inputs -startpoints_only -only_cells -flat] {
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] != 1} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {[llength $driver] == 1 && [string match clkbuf_* $leaf]} {
            dict lappend leaves $leaf $pin
        }
    }
    return $leaves
}

# Largest distance of a leaf's launch registers from the mean arrival (ps)
proc launch_spread {pins mean} {
    set spread [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
    return [list [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# Path classes of the final layout and the queries that name their ends

# Registers and SRAMs by the clock port whose tree reaches them. Shift has one
# clock on both ports, so the functional domains are told apart by the tree.
set domain_of_net [dict create]
proc clock_source {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $::domain_of_net $name]} {
        set found [list]
        foreach start [get_fanin -to $net -startpoints_only] {
            if {[get_full_name $start] in {clk_core clk_reg}} {
                lappend found [get_full_name $start]
            }
        }
        if {[llength $found] != 1} {
            fail "clock net $name is reached from '$found', not from one clock port"
        }
        dict set ::domain_of_net $name [lindex $found 0]
    }
    dict get $::domain_of_net $name
}

set domains [dict create clk_core {} clk_reg {}]
foreach cell [all_registers -cells -edge_triggered] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"]
    if {[llength $pin] != 1} {
        fail "[get_full_name $cell] has no single clock pin CLK or clk"
    }
    dict lappend domains [clock_source $pin] $cell
}

proc domain_cells {port} {
    dict get $::domains $port
}

# Functional inputs of a domain: register D pins and SRAM inputs but their clock
proc domain_inputs {port} {
    set cells [domain_cells $port]
    set pins [data_pins $cells]
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master \
                && [get_property $pin lib_pin_name] ne "clk"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pin of an instance, or nothing for a port
proc clock_pin {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    return ""
}

proc kind {pin} {
    if {$pin eq ""} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::macro_master} {
        return sram
    }
    expr {[string match ICG* $master] ? "gate" : "register"}
}

proc latency {pin} {
    if {$pin eq ""} {
        return "-"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    format %.1f [expr {($early + $late) / 2.0}]
}

# Path classes
# Each class names its start and end objects by query, and the checks it
# takes. A check left out gives its reason, which the report prints.
set func_classes {
    pixel_to_framer {
        from {ports pix_*} to {registers u_framer.*}
    }
    framer_to_align {
        from {registers u_framer.*} to {sram_pins u_align.* {addr_in* ce_in we_in wd_in*}}
    }
    align_to_merge {
        from {srams u_align.*} to {registers u_merge.*}
    }
    merge_to_row_write {
        from {registers u_merge.*} to {registers u_back_end.u_pool.row_write_hold*}
    }
    grant_to_pool {
        from {registers u_back_end.u_scheduler.bank_*} to {sram_pins u_back_end.u_pool.* {addr_in* ce_in we_in}}
    }
    pool_write_data {
        from {registers {u_back_end.u_pool.*_hold* u_back_end.u_scheduler.bank_write_back*}}
        to {sram_pins u_back_end.u_pool.* {wd_in*}}
    }
    pool_to_corrector {
        from {srams u_back_end.u_pool.*} to {registers u_back_end.u_corrector.*}
    }
    pool_to_binner {
        from {srams u_back_end.u_pool.*} to {registers u_back_end.u_binner.*}
    }
    write_back {
        from {registers u_back_end.u_corrector.*} to {registers u_back_end.u_pool.write_back_hold*}
    }
    binner_to_windows {
        from {registers u_back_end.u_binner.*} to {registers u_back_end.g_window*}
    }
    windows_to_ports {
        from {registers u_back_end.g_window*} to {ports win_*}
    }
    port_to_core {
        from {registers u_reg_port.core_*} to {clock clk_core}
        hold "false path: asynchronous crossing, held by the handshake"
    }
    core_to_port {
        from {registers {u_reg_file.core_ack* u_reg_file.core_read_data*}} to {clock clk_reg}
        hold "false path: asynchronous crossing, held by the handshake"
    }
    framer_to_align_gates {
        from {registers u_framer.*} to {gates u_align.*}
    }
    grant_to_pool_gates {
        from {registers u_back_end.u_scheduler.bank_*} to {gates u_back_end.u_pool.*}
    }
    gate_enables {
        from {any} to {gates}
    }
    scan_chains {
        from {any} to {scan}
    }
}
set shift_classes {
    scan_chains {
        from {any} to {scan}
    }
    scan_enable {
        from {ports scan_en} to {enables}
    }
    capture_core {
        from {domain clk_core} to {domain_inputs clk_core}
    }
    capture_reg {
        from {domain clk_reg} to {domain_inputs clk_reg}
    }
    capture_reg_to_core {
        from {domain clk_reg} to {domain_inputs clk_core}
    }
    capture_core_to_reg {
        from {domain clk_core} to {domain_inputs clk_reg}
    }
}

# Objects of one side of a class
proc side {spec} {
    set arguments [lassign $spec kind]
    switch $kind {
        any { return "" }
        ports { return [get_ports -quiet {*}$arguments] }
        registers {
            set cells [list]
            foreach pattern [lindex $arguments 0] {
                set cells [concat $cells [registers $pattern]]
            }
            return $cells
        }
        srams { return [srams [lindex $arguments 0]] }
        sram_pins { return [sram_pins {*}$arguments] }
        clock { return [get_clocks -quiet [lindex $arguments 0]] }
        gates { return [gate_enables {*}$arguments] }
        scan { return [scan_inputs] }
        enables { return [scan_enables] }
        domain { return [domain_cells [lindex $arguments 0]] }
        domain_inputs { return [domain_inputs [lindex $arguments 0]] }
    }
    error "path classes: side kind $kind"
}

# Names by which a path's start and end are matched to a class
proc names {objects} {
    set names [dict create]
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}

proc path_ends {delay from to} {
    set arguments [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    lappend arguments -to $to
    find_timing_paths {*}$arguments
}

proc end_instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    get_full_name [get_cells -of_objects $pin]
}

# Units, by which a path outside every class is named
set units {
    u_framer framer u_align alignment u_merge merge u_back_end.u_pool pool u_back_end.u_scheduler scheduler
    u_back_end.u_corrector corrector u_back_end.u_binner binner u_back_end.g_window windows
    u_back_end.u_sequencer sequencer u_back_end.u_statistics statistics u_back_end back_end
    u_reg_file register_file u_reg_port register_port u_core_reset_sync core_reset u_reg_reset_sync reg_reset
}

proc unit_of {name} {
    foreach {prefix unit} $::units {
        if {[string match $prefix.* $name]} {
            return $unit
        }
    }
    if {[string match {*[*} $name]} {
        return [lindex [split $name \[] 0]
    }
    return $name
}

# Path ends last only until the next search, so a path is kept as its pins.
proc class_of {start_pin end_pin end_clock} {
    set start [get_full_name $start_pin]
    set start_instance [end_instance_name $start_pin]
    set end [get_full_name $end_pin]
    dict for {class entry} $::membership {
        lassign $entry from_spec starts end_kind ends clock
        if {$from_spec ne "any" && ![dict exists $starts $start_instance] && ![dict exists $starts $start]} {
            continue
        }
        if {$end_kind eq "clock" ? $end_clock eq $clock : [dict exists $ends $end]} {
            return $class
        }
    }
    return "[unit_of $start_instance]_to_[unit_of [end_instance_name $end_pin]]"
}

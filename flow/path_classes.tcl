# Worst path of each path class on the final layout, one mode and corner a session
set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT)
set name ${mode}_$corner
file mkdir $out_dir/paths

proc fail {text} {
    puts "FAIL path classes: $::name: $text"
    exit 1
}

source $::env(FLOW_DIR)/flow/timing_session.tcl
source $::env(FLOW_DIR)/flow/path_class_table.tcl

# Mean register latency of the mode's main clock, the one with most registers
set reference ""
set most 0
foreach clock [all_clocks] {
    set pins [list]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
            lappend pins $pin
        }
    }
    if {[llength $pins] > $most} {
        set most [llength $pins]
        set reference [get_name $clock]
        set reference_pins $pins
    }
}
set total 0.0
set unclocked [list]
foreach pin $reference_pins {
    if {abs([get_property $pin arrival_min_rise]) > 1e29 || abs([get_property $pin arrival_max_rise]) > 1e29} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set total [expr {$total + [latency $pin]}]
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins of $reference have no clock arrival, such as [lindex $unclocked 0]"
}
set mean [expr {$total / $most}]

# Worst path of each class
set table [open $out_dir/$name.tsv w]
puts $table "# mode $mode corner $corner def $::env(DEF_FILE) spef $::env(SPEF_FILE) sdc $::env(SDC_FILE)"
puts $table "# mean latency of $reference over $most registers [format %.1f $mean] ps"
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set worst_hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts $table "# worst setup [format %.1f $worst_setup] ps, worst hold [format %.1f $worst_hold] ps"
puts $table [join {class mode corner check slack_ps startpoint endpoint launch_kind launch_clock_pin launch_latency_ps
    capture_kind capture_clock_pin capture_latency_ps sram_match report} \t]

set classes [set ${mode}_classes]
set membership [dict create]
foreach {class spec} $classes {
    set from [side [dict get $spec from]]
    set to [side [dict get $spec to]]
    if {[dict get $spec from] ne "any" && [llength $from] == 0} {
        fail "class $class: its start ([dict get $spec from]) matches nothing"
    }
    if {[llength $to] == 0} {
        fail "class $class: its end ([dict get $spec to]) matches nothing"
    }
    set end_kind [lindex [dict get $spec to] 0]
    if {$end_kind eq "registers"} {
        set to [data_pins $to]
        if {[llength $to] == 0} {
            fail "class $class: its end registers have no data pins"
        }
    }
    set sram_match -
    foreach side_spec [list [dict get $spec from] [dict get $spec to]] {
        if {[lindex $side_spec 0] in {srams sram_pins} || ([lindex $side_spec 0] eq "gates" && [llength $side_spec] > 1)} {
            set sram_match [lindex $side_spec 1]
        }
    }
    dict set membership $class [list [dict get $spec from] [names $from] \
        $end_kind [names $to] [lindex [dict get $spec to] 1]]

    foreach check {setup hold} {
        if {[dict exists $spec $check]} {
            set reason [dict get $spec $check]
            set found [path_ends [expr {$check eq "setup" ? "max" : "min"}] $from $to]
            set constrained [list]
            foreach end $found {
                if {[get_property $end slack] < 1e29} {
                    lappend constrained $end
                }
            }
            if {[llength $constrained] > 0} {
                fail "class $class: $check is given as not timed ($reason), yet it has a timed path"
            }
            puts $table [join [list $class $mode $corner $check - - - - - - - - - $sram_match "not timed: $reason"] \t]
            continue
        }
        set found [path_ends [expr {$check eq "setup" ? "max" : "min"}] $from $to]
        if {[llength $found] == 0} {
            fail "class $class: no $check path from [dict get $spec from] to [dict get $spec to]"
        }
        set end [lindex $found 0]
        set slack [get_property $end slack]
        if {$slack > 1e29} {
            fail "class $class: its worst $check path is unconstrained"
        }
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set launch [clock_pin $start_pin]
        set capture [clock_pin $end_pin]
        set report paths/${class}_${check}_$name.rpt
        report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -from $start_pin -to $end_pin \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$report
        puts $table [join [list $class $mode $corner $check [format %.1f $slack] [get_full_name $start_pin] \
            [get_full_name $end_pin] [kind $launch] [expr {$launch eq "" ? "-" : [get_full_name $launch]}] \
            [latency $launch] [kind $capture] [expr {$capture eq "" ? "-" : [get_full_name $capture]}] \
            [latency $capture] $sram_match $report] \t]
    }
}
close $table

# Worst ten setup paths, each put in its class or named by its units
if {[info exists ::env(WORST)] && $::env(WORST) > 0} {
    set paths [list]
    foreach end [find_timing_paths -path_delay max -group_path_count $::env(WORST) -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $end endpoint_clock]
        lappend paths [list [get_property $end startpoint] [get_property $end endpoint] \
            [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}] [get_property $end slack]]
    }
    set paths [lrange $paths 0 [expr {$::env(WORST) - 1}]]
    if {[llength $paths] < $::env(WORST)} {
        fail "only [llength $paths] setup paths for the worst $::env(WORST)"
    }
    set worst [open $out_dir/worst_$name.tsv w]
    puts $worst [join {rank slack_ps startpoint endpoint class report} \t]
    set rank 0
    foreach path $paths {
        lassign $path start_pin end_pin end_clock slack
        incr rank
        set report paths/worst_${rank}_$name.rpt
        report_checks -path_delay max -from $start_pin -to $end_pin \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$report
        puts $worst [join [list $rank [format %.1f $slack] [get_full_name $start_pin] [get_full_name $end_pin] \
            [class_of $start_pin $end_pin $end_clock] $report] \t]
    }
    close $worst
}
# Scan-enable distribution
# Its delay from the port to each SE pin, its worst slew and its buffers. The
# port's own arrival, its input delay, is read off the first point of a path.
if {$mode eq "shift"} {
    set port [get_ports scan_en]
    set pins [scan_enables]
    if {[llength $pins] == 0} {
        fail "no SE pin"
    }
    foreach delay {min max} {
        set end [lindex [find_timing_paths -from $port -path_delay $delay] 0]
        if {$end eq ""} {
            fail "no $delay path from scan_en"
        }
        set start_$delay [get_property [lindex [get_property $end points] 0] arrival]
    }
    set earliest 1e30
    set latest -1e30
    foreach pin $pins {
        foreach edge {rise fall} {
            set early [expr {[get_property $pin arrival_min_$edge] - $start_min}]
            set late [expr {[get_property $pin arrival_max_$edge] - $start_max}]
            if {abs($early) > 1e29 || abs($late) > 1e29} {
                fail "[get_full_name $pin] has no arrival from scan_en"
            }
            if {$early < $earliest} {
                set earliest $early
                set earliest_pin [get_full_name $pin]
            }
            if {$late > $latest} {
                set latest $late
                set latest_pin [get_full_name $pin]
            }
        }
    }
    set buffers 0
    set tree [list]
    foreach cell [get_fanout -from $port -only_cells -flat] {
        if {[get_full_name $cell] ne "" && [llength [get_pins -quiet -of_objects $cell -filter "name == SE"]] == 0} {
            incr buffers
            lappend tree $cell
        }
    }
    set slew 0.0
    set slew_pin ""
    foreach pin [concat $pins [get_pins -quiet -of_objects $tree -filter "direction == input"]] {
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {$value > $slew} {
                set slew $value
                set slew_pin [get_full_name $pin]
            }
        }
    }
    puts "scan enable: se_pins [llength $pins] -"
    puts "scan enable: buffers $buffers -"
    puts "scan enable: earliest_ps [format %.1f $earliest] $earliest_pin"
    puts "scan enable: latest_ps [format %.1f $latest] $latest_pin"
    puts "scan enable: worst_slew_ps [format %.1f $slew] $slew_pin"
}
puts "path classes: $name written to $out_dir"

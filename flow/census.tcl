# Failing setup endpoints by path class at one clk_core period, func mode at SS
set corner SS
set mode func
set out_dir $::env(OUT)
set name $::env(CENSUS_NAME)
file mkdir $out_dir

proc fail {text} {
    puts "FAIL census: $::name: $text"
    exit 1
}

source $::env(FLOW_DIR)/flow/timing_session.tcl
source $::env(FLOW_DIR)/flow/path_class_table.tcl

set period [get_property [get_clocks clk_core] period]
puts "census: clk_core_period_ps [format %.1f $period]"

# Classes of the speed grade's failing stages, ahead of the path report's own.
# A path is counted in the first class that holds it, so the lane stages and
# the configuration fanout are kept out of the wider classes.
set census_classes {
    merge_ratio_product {
        from {registers u_framer.pixel_data*} to {registers u_merge.g_lane*.u_lane.scale_product*}
    }
    merge_saturation_distance {
        from {registers {u_merge.g_lane*.u_lane.scaled_2* u_merge.g_lane*.u_lane.long_2*}}
        to {registers {u_merge.g_lane*.u_lane.distance_3* u_merge.g_lane*.u_lane.difference_3*}}
    }
    merge_motion_product {
        from {registers u_merge.g_lane*.u_lane.motion_excess_4*} to {registers u_merge.g_lane*.u_lane.motion_product_5*}
    }
    merge_saturation_product {
        from {registers u_merge.g_lane*.u_lane.knee_excess_2*} to {registers u_merge.g_lane*.u_lane.sat_product_3*}
    }
    merge_weight_product {
        from {registers {u_merge.g_lane*.u_lane.motion_product_5* u_merge.g_lane*.u_lane.sat_weight_5*}}
        to {registers u_merge.g_lane*.u_lane.weight_6*}
    }
    merge_blend_product {
        from {registers {u_merge.g_lane*.u_lane.weight_6* u_merge.g_lane*.u_lane.difference_6*}}
        to {registers u_merge.g_lane*.u_lane.blend_7*}
    }
    median_sort {
        from {registers {u_back_end.u_corrector.*.u_lane.middle_high* u_back_end.u_corrector.*.u_lane.middle_low*}}
        to {registers u_back_end.u_corrector.*.u_lane.median[*}
    }
    median_threshold {
        from {registers u_back_end.u_corrector.*.u_lane.*}
        to {registers {u_back_end.u_corrector.*.u_lane.median_plus_threshold* u_back_end.u_corrector.*.u_lane.centre_plus_threshold*
                       u_back_end.u_corrector.*.u_lane.median_above*}}
    }
    configuration_to_merge {
        from {registers u_reg_file.cfg_*} to {registers u_merge.*}
    }
    configuration_to_corrector {
        from {registers u_reg_file.cfg_*} to {registers u_back_end.u_corrector.*}
    }
}

# Every failing path is listed, so the search has a ceiling that it must stay under.
set ceiling 200000

proc failing_ends {from to} {
    set arguments [list -path_delay max -group_path_count $::ceiling -endpoint_path_count 1 -slack_max 0]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    if {$to ne ""} {
        lappend arguments -to $to
    }
    set found [find_timing_paths {*}$arguments]
    if {[llength $found] >= $::ceiling} {
        fail "$::ceiling failing paths or more; the list would be cut"
    }
    set ends [dict create]
    foreach end $found {
        set slack [get_property $end slack]
        set pin [get_full_name [get_property $end endpoint]]
        if {$slack < 0 && (![dict exists $ends $pin] || $slack < [dict get $ends $pin])} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

# Worst path and failing endpoints of each class
set table [open $out_dir/$name.classes.tsv w]
puts $table "# period $period def $::env(DEF_FILE) spef $::env(SPEF_FILE) sdc $::env(SDC_FILE)"
puts $table [join {class group slack_ps startpoint endpoint failing_endpoints} \t]
set membership [dict create]
foreach {group classes} [list census $census_classes path $func_classes] {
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
        }
        dict set membership $class [list [dict get $spec from] [names $from] \
            $end_kind [names $to] [lindex [dict get $spec to] 1]]

        if {[dict exists $spec setup]} {
            puts $table [join [list $class $group - - - "not timed: [dict get $spec setup]"] \t]
            continue
        }
        set found [path_ends max $from $to]
        if {[llength $found] == 0} {
            fail "class $class: no setup path from [dict get $spec from] to [dict get $spec to]"
        }
        set end [lindex $found 0]
        set slack [get_property $end slack]
        if {$slack > 1e29} {
            fail "class $class: its worst setup path is unconstrained"
        }
        set start_name [get_full_name [get_property $end startpoint]]
        set end_name [get_full_name [get_property $end endpoint]]
        set count [dict size [failing_ends $from $to]]
        puts $table [join [list $class $group [format %.1f $slack] $start_name $end_name $count] \t]
    }
}
close $table

# Each failing endpoint with its worst path, in the first class that holds
# it, or named by its units
proc path_row {end} {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    set class [class_of $start_pin $end_pin [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]]
    set units "[unit_of [end_instance_name $start_pin]]_to_[unit_of [end_instance_name $end_pin]]"
    if {![dict exists $::membership $class]} {
        set class other
    }
    list [format %.1f [get_property $end slack]] [get_full_name $start_pin] [get_full_name $end_pin] $class $units
}

set found [find_timing_paths -path_delay max -group_path_count $ceiling -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack]
if {[llength $found] >= $ceiling} {
    fail "$ceiling failing paths or more; the list would be cut"
}
set listed [dict create]
set total 0.0
set file [open $out_dir/$name.failing.tsv w]
puts $file [join {slack_ps startpoint endpoint class units} \t]
foreach end $found {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    if {$slack >= 0 || [dict exists $listed $pin]} {
        continue
    }
    dict set listed $pin 1
    set total [expr {$total + $slack}]
    puts $file [join [path_row $end] \t]
}
close $file
puts "census: endpoints_failing [dict size $listed]"
puts "census: tns_ps [format %.1f $total]"
puts "census: sta_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts "census: wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"

# Failing endpoints of each configuration field, by the unit that reads it
set readers [list merge [data_pins [registers u_merge.*]] corrector [data_pins [registers u_back_end.u_corrector.*]]]
set inside [names [concat [dict get $readers merge] [dict get $readers corrector]]]
set fields [dict create]
foreach cell [registers u_reg_file.cfg_*] {
    regexp {^u_reg_file\.(cfg_[a-z_]+)} [get_full_name $cell] -> field
    dict lappend fields $field $cell
}
set file [open $out_dir/$name.fields.tsv w]
puts $file [join {field bits reader failing_endpoints worst_slack_ps} \t]
foreach field [lsort [dict keys $fields]] {
    set cells [dict get $fields $field]
    foreach {reader pins} [concat $readers [list other ""]] {
        set ends [failing_ends $cells $pins]
        if {$reader eq "other"} {
            foreach pin [dict keys $ends] {
                if {[dict exists $inside $pin]} {
                    dict unset ends $pin
                }
            }
        }
        set worst -
        if {[dict size $ends] > 0} {
            set worst [format %.1f [tcl::mathfunc::min {*}[dict values $ends]]]
        }
        puts $file [join [list $field [llength $cells] $reader [dict size $ends] $worst] \t]
    }
}
close $file

# Worst ten setup paths, one per endpoint
set file [open $out_dir/$name.worst.tsv w]
puts $file [join {rank slack_ps startpoint endpoint class units} \t]
set rank 0
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 10} {
        break
    }
    puts $file [join [concat $rank [path_row $end]] \t]
}
close $file
if {$rank < 10} {
    fail "only $rank setup paths for the worst ten"
}
puts "census: $name written to $out_dir"

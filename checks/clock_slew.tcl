# Slew at every pin of the clock network, one mode and corner a session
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

set out [open $::env(SLEWS) w]
puts $out "pin\tslew_ps"
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        puts $out "[get_full_name $pin]\t[get_property $pin slew_max]"
    }
}
close $out
puts "slews: $::env(CORNER) written to $::env(SLEWS)"

# Layout, parasitics and constraints views of the final layout, one corner or one mode a session
set corner $::env(VIEW_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/flow/libraries.tcl
set views $::env(VIEWS)

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
    # Constraints of one mode, with the port budgets resolved against this
    # layout's clock arrivals, so that they read without the sign-off procedures
    read_spef $views/venosa_hdr_$corner.spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 $views/venosa_hdr_$::env(VIEW_MODE).sdc
} else {
    # Abstract and netlist
    if {[info exists ::env(VIEW_LAYOUT)]} {
        write_abstract_lef -bloat_occupied_layers $views/venosa_hdr.lef
        write_verilog $views/venosa_hdr.v
    }

    # Parasitics
    # The platform has one set of extraction rules, so every corner gets the
    # same wires and differs only in its cells.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/venosa_hdr_$corner.spef
}

# Floorplan: outline, SRAM row, pins, taps, scan flip-flops, spare cells and power grid
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_verilog $::env(NETLIST)
link_design venosa_hdr

# Outline
source $::env(RESULTS)/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# SRAM row
# The plan names the macros as the netlist does; the database may escape
# their brackets, so names are compared without backslashes.
set block [ord::get_db_block]
set planned [dict create]
foreach place $macro_places {
    dict set planned [lindex $place 0] [lrange $place 1 end]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $planned $name]} {
        error "floorplan: macro $name is not in the plan"
    }
    lassign [dict get $planned $name] orient x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict unset planned $name
}
if {[dict size $planned] > 0} {
    error "floorplan: planned macros not in the design: [dict keys $planned]"
}

# Pins
source $::env(RESULTS)/pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Scan flip-flops
source $::env(FLOW_DIR)/flow/scan_swap.tcl

# Spare cells
# Placed after the swap, which makes every flip-flop anew without a location.
# The clk_reg groups and the revision ties follow the first global placement.
source $::env(FLOW_DIR)/flow/spare_cells.tcl
place_spare_grid
keep_spares

# Constraints
# Read after the swap, which makes the flip-flops anew: exceptions read
# before it would lose the registers that they name.
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Power grid
source $::env(FLOW_DIR)/flow/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def

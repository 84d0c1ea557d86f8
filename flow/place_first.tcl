# First global placement, which only gives the scan stitch its locations
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -density $place_density -random_seed $place_seed

# Spare cells beside the register port and revision ties beside the read mux
source $::env(FLOW_DIR)/flow/spare_cells.tcl
place_port_spares

write_db $::env(RESULTS)/3_1_first.odb
write_def $::env(RESULTS)/3_1_first.def

# Scan chains stitched again within the clock tree's leaf clusters
source $::env(FLOW_DIR)/flow/libraries.tcl
source $::env(FLOW_DIR)/flow/settings.tcl

read_db $::env(RESULTS)/4_1_tree.odb
set scan_plan $::env(RESULTS)/scan_chains_leaf.tcl
source $::env(FLOW_DIR)/flow/scan_stitch.tcl
global_connect

write_db $::env(RESULTS)/4_1_scan.odb
write_def $::env(RESULTS)/4_1_scan.def

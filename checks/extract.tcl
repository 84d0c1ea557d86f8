# Parasitics of the final layout from the platform's extraction rules
set timing_corners {SS}
source $::env(FLOW_DIR)/flow/libraries.tcl
set_thread_count 4

read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/checks/rename_nets.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)

# Settings that the check reads, as the flow writes them
set macro_halo_x 1.08
set macro_halo_y 1.08
set die_area {0 0 284.32 144.32}
set core_area {2.16 2.16 282.16 142.16}
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 2
set spare_pin_clearance 5

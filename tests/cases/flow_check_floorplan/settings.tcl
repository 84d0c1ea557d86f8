# Settings that the check reads, as the flow writes them
set macro_halo_x 1.08
set macro_halo_y 1.08
set signal_layers M2-M7
set clock_layers M4-M7
set scan_chains 2

create_clock -name clk_core -period 909.000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_timing_derate -early 0.950
set_timing_derate -late 1.050
set_timing_derate -cell_delay -late 1.100 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

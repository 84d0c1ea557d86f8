# Fixture constraints with a limit on clock paths (ps)
create_clock -name clk_core -period 909 [get_ports clk_core]
# Clock paths
set_max_transition -clock_path 60 [all_clocks]

# Scan shift mode (ps, fF)

# Functional periods, from which the bounds on the functional ports and the resets below
# are derived: clk_core's and clk_reg's, as in the functional mode's constraints
set clk_core_period 909
set clk_reg_period 20000

# Clocks
# The test controller drives clk_shift onto both clock ports, and every pulse, shift and
# capture alike, reaches both of them together. Every flip-flop therefore shifts and
# captures on one clock, and the paths between the clk_core and clk_reg registers, which
# are asynchronous in functional mode, are timed here as ordinary paths.
create_clock -name clk_shift -period 10000 [get_ports {clk_core clk_reg}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {pix_* reg_req reg_we reg_addr* reg_wdata* clk_core clk_reg rst_core_n rst_reg_n}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

# Scan ports
# scan_en is a data input like scan_in. It is high for shift, where it selects the scan
# inputs and opens every clock gate, and low for the capture pulse, so both the scan and
# the functional inputs of every flip-flop are timed here.
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The specification gives these ports no budget in test, so they have no clock here.
# The top holds the pixel and register inputs steady from the last shift pulse until
# one shift period after the capture pulse, so capture samples a settled value, and
# hold is not timed from them. We hold each one to the time that functional mode leaves
# inside the block (its period less its budget), so that test never needs a slower path.
# Pixel inputs get the clk_core period less their 364 ps budget.
set_max_delay [expr {$clk_core_period - 364}] -ignore_clock_latency -from [get_ports pix_*]
set_false_path -hold -from [get_ports pix_*]

# Window outputs get the clk_core period less their 409 ps budget.
set_max_delay [expr {$clk_core_period - 409}] -ignore_clock_latency -to [get_ports win_*]

# Register port inputs get the clk_reg period less their 10 ns budget.
set_max_delay [expr {$clk_reg_period - 10000}] -ignore_clock_latency -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_false_path -hold -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]

# Register port outputs get the clk_reg period less their 10 ns budget.
set_max_delay [expr {$clk_reg_period - 10000}] -ignore_clock_latency -to [get_ports {reg_ack reg_rdata*}]

# Resets
# Both resets stay asynchronous at the port in shift, and the top keeps them deasserted
# through scan test. The synchronisers' first stages get the same one-cycle bound as in
# functional mode, and hold has no launching clock.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

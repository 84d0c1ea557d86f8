# Functional mode (ps, fF)

# Clocks
# Every bound below that the specification states as one clk_core period, or as the
# period less a budget, is derived from this one value.
set clk_core_period 909
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_reg -period 20000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# Functional mode holds scan_en low, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {pix_* reg_req reg_we reg_addr* reg_wdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in* clk_core clk_reg rst_core_n rst_reg_n}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Pixel input, clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 364 [get_ports pix_*]
set_input_delay {*}$outside -min 0 [get_ports pix_*]

# Windows, clk_core
set_output_delay {*}$outside -max 409 [get_ports win_*]
set_output_delay {*}$outside -min 0 [get_ports win_*]

# Register port, clk_reg
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 10000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 10000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# Nothing samples the scan ports in functional mode, and they have no budget here. We
# hold them to the time that shift leaves inside the block (10 ns period less the 4 ns
# budget), so that this mode never needs a slower path.
set_max_delay 6000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Scan outputs get the same 10 ns less their 4 ns budget.
set_max_delay 6000 -ignore_clock_latency -to [get_ports scan_out*]

# Resets
# Both resets are asynchronous at the port and enter two-flop synchronisers. We bound
# the wire to one clk_core period so that either edge reaches every first stage within
# one cycle, which keeps the 2-to-3-cycle delay of the synchronisers. Hold has no
# launching clock here.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Register port crossing, clk_reg to clk_core
# The request enters a two-flop synchroniser in the core, and the write flag, address
# and write data are held from the edge that raises it until it falls. The core uses
# them at least two of its cycles after the request reaches the first stage, so one
# clk_core period bounds all of them. Hold is not timed across asynchronous clocks.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_cells u_reg_port.core_*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_reg_port.core_*] -to [get_clocks clk_core]

# Register port crossing, clk_core to clk_reg
# The acknowledge enters a two-flop synchroniser in the port, and the read data is held
# while it is high. The port takes the data two clk_reg edges after the acknowledge at
# the earliest, so one clk_reg period would do. We bound both at one clk_core period to
# keep the wires as short as on the other side. Hold is not timed across asynchronous
# clocks.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_cells {u_reg_file.core_ack* u_reg_file.core_read_data*}] -to [get_clocks clk_reg]
set_false_path -hold -from [get_cells {u_reg_file.core_ack* u_reg_file.core_read_data*}] -to [get_clocks clk_reg]

# Flow settings by stage

# Floorplan
set site asap7sc7p5t
set macro_master fakeram_256x128
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo_x 1.08
set macro_halo_y 1.08

# Outline, frozen at RTL freeze: die, then core
set die_area {0 0 296.352 151.2}
set core_area {2.16 2.16 294.192 149.04}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16

# Spare cells
# A grid over the logic rows, two groups in each pin channel, and the clk_reg
# groups either side of the register port (um). The upper channel group stands
# within 20 um of the grant and address registers at the top of the channel.
set spare_columns 13
set spare_rows 3
set spare_channel_heights {25 65}
set spare_reg_offset 12
set spare_pin_clearance 5

# Placement
set place_density 0.62
set place_seed 1
set max_fanout 24
set setup_margin 0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
set sram_clock_offset 100
# The SRAM gates' clock pins are planned earlier still, by the gate's delay
set sram_gate_offset 150
# The routed tree reads the SRAM branch 7 to 16 ps earlier against the
# registers at SS than the placement estimate that the branch is built on
# (runs r12 and r14), so the branch aims 12 ps short of the plan.
set sram_route_allowance 12
set sram_trunk_buffer BUFx12f_ASAP7_75t_SL
# Delay cells ahead of an SRAM gate, which add 13 to 31 ps there
set sram_delay_cells {BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set sram_delay_stages 3
# A leaf whose registers launch into the SRAMs is held within this of the
# mean register arrival (ps), leaving room under the skew schedule's 15 ps
set sram_launch_aim 6
# and on the routed wires within this, leaving 5 ps for the difference from the
# sign-off's extraction
set sram_launch_trim 10
set sram_delay_sweeps 2
set sram_channel_half 7000
# Fraction of the way from a macro's clock pin to its channel's centre at
# which the macro's clock gate is placed
set sram_gate_inset 0.3
set hold_margin 10
# The setup repair after the tree resizes every cell for area once any endpoint
# fails its estimate, and takes met paths down to the margin. 30 ps keeps the
# merge lanes' configuration paths off that floor.
set tree_setup_margin 30
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 25
set clock_delay_stages 16

# Routing
set route_adjustment 0.25
set route_iterations 64
set route_seed 0

# Finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

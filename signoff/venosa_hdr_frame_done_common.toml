# Venosa-HDR release 2.2: the frame-done metal fix on release 2.1's layout, for both speed grades

# fix_def names the layout that is judged: the fix's final DEF, or for the
# equivalence and RTL checks before routing, the DEF with the change list
# applied (make eco-precheck)
[vars]
fix_def = "build/eco/flow/6_final.def"

[files]
synth = "build/eco/synth/venosa_hdr.v"
def = "$fix_def"
gds = "build/eco/flow/6_final.gds"

# SRAM
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

# Metal-only change
# Every cell stays where release 2.1 put it, fill and taps included, and the
# fix moves pins of spare cells and ties onto other nets. Its wires and vias
# lie on M2 to M5 and V1 to V4, where a V1 via landing on a cell pin also
# counts as an M1 change, so the masks from V5 up must be those of 2.1.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 2.2 is a metal-only change of release 2.1, routed on M2 to M5 alone, so every cell, the clock tree, the pins and the upper metal stay as they were"

# Goals of the fix
# No cell is added, removed, moved or resized: the fix uses cells that are
# already placed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list names 12 nets: 11 that its connect lines move a pin onto
# and the read value's new net behind the cut pin. The cut's own net, from
# which that pin leaves, is among the 11. The one group used,
# g_spare_core[18], loses pins from its tie-high and tie-low nets, and
# revision bit 0's move reroutes the bit's net and its tie-low's net: 16 in all.
[[goal]]
figure = "nets_rerouted"
max = 16

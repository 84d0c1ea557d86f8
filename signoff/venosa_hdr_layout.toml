# Venosa-HDR: the layout that both speed grades sign off

[files]
synth = "build/flow/synth/venosa_hdr.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# SRAM
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

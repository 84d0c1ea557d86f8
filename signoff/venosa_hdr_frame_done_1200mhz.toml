# Venosa-HDR release 2.2 sign-off configuration, the 1.2 GHz grade, on the frame-done metal fix's layout
include = ["signoff/venosa_hdr_frame_done_1200mhz.limits.toml", "signoff/venosa_hdr_frame_done_common.toml", "signoff/venosa_hdr_common.toml"]
design = "build/eco/src/designs/venosa_hdr_1200mhz.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/1200mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200mhz/shift.sdc"]

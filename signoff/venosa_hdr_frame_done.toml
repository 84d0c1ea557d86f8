# Venosa-HDR release 2.2 sign-off configuration, 1.1 GHz, on the frame-done metal fix's layout
include = ["signoff/venosa_hdr_frame_done.limits.toml", "signoff/venosa_hdr_frame_done_common.toml", "signoff/venosa_hdr_common.toml"]
design = "build/eco/src/design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

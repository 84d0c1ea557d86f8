# Venosa-HDR sign-off configuration, 1.1 GHz
include = ["signoff/venosa_hdr.limits.toml", "signoff/venosa_hdr_layout.toml", "signoff/venosa_hdr_common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

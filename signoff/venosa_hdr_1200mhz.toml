# Venosa-HDR sign-off configuration of the 1.2 GHz grade, on the same layout as venosa_hdr
include = ["signoff/venosa_hdr_1200mhz.limits.toml", "signoff/venosa_hdr_layout.toml", "signoff/venosa_hdr_common.toml"]
design = "designs/venosa_hdr_1200mhz.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/1200mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200mhz/shift.sdc"]

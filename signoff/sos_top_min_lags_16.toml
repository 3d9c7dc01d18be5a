# Siberut-SOS top sos_top of release 1.2: release 1.1's layout after the metal-only ECO
# eco/min_lags_16.eco, against its RTL with eco/min_lags_16.patch applied (make release-eco)
include = ["signoff/sos_top_common.toml"]
design = "build/eco/min_lags_16/sources/sos_top.json"

[vars]
layout_def = "build/eco/sos_top/sos_top.def"
layout_gds = "build/eco/sos_top/sos_top.gds"

[files]
synth = "build/eco/min_lags_16/synth/sos_top.v"
def = "$layout_def"
gds = "$layout_gds"

# The ECO changes the function at one register, so the logic differs from the start. Cells,
# fill, places, the clock tree, ports and pins stay as release 1.1 built them.
[frozen]
start = "build/flow/sos_top/sos_top.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the top in metal only, on the spare cells of release 1.1's base layers"

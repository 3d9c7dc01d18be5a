# Siberut-SOS top sos_top with its four partitions as hard blocks
include = ["signoff/sos_top_common.toml"]
design = "designs/sos_top.json"

# The timing ECO stage points the DEF at the detail-routed layout to take sign-off's extraction,
# and a metal-only ECO's sign-off points both at its own.
[vars]
layout_def = "build/flow/sos_top/sos_top.def"
layout_gds = "build/flow/sos_top/sos_top.gds"

[files]
synth = "build/flow/sos_top/synth/sos_top.v"
def = "$layout_def"
gds = "$layout_gds"

# Release 1.3: peak-workload power 15% below release 1.2's 275.8 mW (top_signoff_10)
[[goal]]
figure = "power_mw"
max = 234.4

# sos_top after a metal-only ECO, with the level's own configuration and limits and the released partition
# make eco-signoff-top points layout_def and layout_gds at build/eco/sos_top by -D.
include = ["signoff/sos_top.toml"]

# Against the released layout the ECO may only wire spare cells and route nets
# again. Cells, fill, places, ports and pins stay, and the logic may differ by
# buffers and inverter pairs alone.
[frozen]
start = "build/flow/sos_top/sos_top.def"
keep = ["logic", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO keeps every base layer of the released layout"

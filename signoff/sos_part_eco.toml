# sos_part after a metal-only ECO, with the level's own configuration and limits
# make eco-signoff-part points layout_def and layout_gds at build/eco/sos_part by -D.
include = ["signoff/sos_part.toml"]

# Against the released layout the ECO may only wire spare cells and route nets
# again. Cells, fill, places, ports and pins stay, and the logic may differ by
# buffers and inverter pairs alone.
[frozen]
start = "build/flow/sos_part/sos_part.def"
keep = ["logic", "placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO keeps every base layer of the released layout"

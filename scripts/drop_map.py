# Drop map of one level, drawn from ir_report.py's drop_map.json: klayout -zz -rd map=JSON -rd png=PNG -r drop_map.py
import json

import pya

# Dark blue for no drop to yellow for the level's worst
PALETTE = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a]
OUTLINE = 0x202020
MARKER = 0xff00ff
WIDTH_PX = 1600

with open(map) as stream:
    data = json.load(stream)

scale = data["scale"]
die_x0, die_y0, die_x1, die_y1 = data["die"]
width = die_x1 - die_x0
height = die_y1 - die_y0
bin_um = data["bin_um"]
rails = sorted(data["rails"])
supply = data["rails"][rails[0]]["supply_mv"]
worst_pct = max(100 * scale * data["rails"][rail]["peak_mv"] / supply for rail in rails)
step_pct = worst_pct / len(PALETTE)

view = pya.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = 0.001
cell = layout.create_cell(data["name"] + "_drop")
view.select_cell(cell.cell_index(), index)


def layer(number, color, filled):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if filled else 1
    props.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), props)
    return layout.layer(number, 0)


levels = [layer(10 + i, color, True) for i, color in enumerate(PALETTE)]
outline = layer(1, OUTLINE, False)
marker = layer(2, MARKER, True)
labels = layer(3, OUTLINE, False)


def text(x, y, words):
    cell.shapes(labels).insert(pya.DText(words, pya.DTrans(pya.DVector(x, y))))


# Panels side by side for a tall level, stacked for a wide one
gap = 0.12 * min(width, height)
if width > height:
    offsets = [(0.0, (len(rails) - 1 - k) * (height + gap)) for k in range(len(rails))]
else:
    offsets = [(k * (width + gap), 0.0) for k in range(len(rails))]

for rail, (dx, dy) in zip(rails, offsets):
    values = data["rails"][rail]
    for i, j, drop in values["bins"]:
        percent = 100 * scale * drop / supply
        level = min(len(PALETTE) - 1, int(percent / step_pct)) if step_pct > 0 else 0
        x = dx + i * bin_um
        y = dy + j * bin_um
        cell.shapes(levels[level]).insert(pya.DBox(x, y, x + bin_um, y + bin_um))
    cell.shapes(outline).insert(pya.DBox(dx, dy, dx + width, dy + height))
    for name, _, x0, y0, x1, y1 in data["blocks"]:
        cell.shapes(outline).insert(pya.DBox(dx + x0 - die_x0, dy + y0 - die_y0, dx + x1 - die_x0, dy + y1 - die_y0))
        label = name.split(".")[0]
        if name in values["blocks"]:
            label += f" {100 * scale * values['blocks'][name] / supply:.3f}%"
        text(dx + x0 - die_x0 + 0.02 * width, dy + y1 - die_y0 - 0.03 * height, label)
    size = 0.006 * max(width, height)
    x = dx + values["x"] - die_x0
    y = dy + values["y"] - die_y0
    cell.shapes(marker).insert(pya.DBox(x - 3 * size, y - size / 3, x + 3 * size, y + size / 3))
    cell.shapes(marker).insert(pya.DBox(x - size / 3, y - 3 * size, x + size / 3, y + 3 * size))
    words = f"worst {100 * scale * values['peak_mv'] / supply:.3f}% at {values['instance']}"
    words_um = 6.5 * len(words) * 1.04 * (offsets[-1][0] + width) / WIDTH_PX
    text(x + 4 * size if values["x"] - die_x0 < 0.6 * width else x - 4 * size - words_um, y, words)
    text(dx, dy + height + 0.25 * gap,
         f"{data['name']} {rail}, static drop at {scale:.2f} times peak, worst {100 * scale * values['peak_mv'] / supply:.3f}%")

# Colour scale under the panels
top = max(dy for _, dy in offsets) + height
right = max(dx for dx, _ in offsets) + width
key_width = right / (len(PALETTE) + 2)
key_y = -0.7 * gap
for k, number in enumerate(levels):
    x = k * key_width
    cell.shapes(number).insert(pya.DBox(x, key_y, x + key_width, key_y + 0.3 * gap))
    text(x, key_y - 0.25 * gap, f"{k * step_pct:.3f}%")
text(len(PALETTE) * key_width, key_y - 0.25 * gap, f"{worst_pct:.3f}% of {supply:.0f} mV")
text(0, key_y - 0.6 * gap,
     f"sign-off run {data['run']}, workload window {data['peak_start_ns']:.0f} to {data['peak_end_ns']:.0f} ns, "
     f"{data['power_mw']:.1f} mW at peak, bins of {bin_um:g} um, a block's figure is the drop at its terminal")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.max_hier()
box = pya.DBox(-0.02 * right, key_y - 0.9 * gap, 1.02 * right, top + 0.6 * gap)
view.zoom_box(box)
view.save_image(png, WIDTH_PX, int(WIDTH_PX * box.height() / box.width()))

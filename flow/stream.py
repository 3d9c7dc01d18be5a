# Stream a routed DEF to GDS with the kit's layouts of its cells and SRAMs
import os
import re

import pya

# Variables from the command line (-rd): def_file, gds_file, platform, masters,
# and at a level with hardened blocks, blocks as LEF:GDS pairs
block_pairs = [entry.split(":") for entry in globals().get("blocks", "").split()]

tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
# The reader takes relative paths from the DEF's folder, so the blocks' are made absolute
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{platform}/lef/{master}.lef" for master in masters.split()
] + [os.path.abspath(lef) for lef, gds in block_pairs]
config.macro_layout_files = [f"{platform}/gds/sg13g2_stdcell.gds"] + [
    f"{platform}/gds/{master}.gds" for master in masters.split()
] + [os.path.abspath(gds) for lef, gds in block_pairs]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have come with its layout
missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_ghost_cell()
)
if missing:
    raise RuntimeError(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# A block's layout brings its own copies of the kit's cells, which the reader
# names NAME$1. A copy that equals the cell of its name takes that cell's
# place, and cells that only the copies used go with them. Vias of the same
# name but other shapes stay as they are.
merged = []
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1))
    if not pya.LayoutDiff().compare(original, cell, pya.LayoutDiff.Silent | pya.LayoutDiff.SmartCellMapping):
        continue
    for parent in list(cell.each_parent_cell()):
        for inst in list(layout.cell(parent).each_inst()):
            if inst.cell_index == cell.cell_index():
                inst.cell_index = original.cell_index()
    merged.append(cell.cell_index())
for index in merged:
    layout.delete_cell(index)
if merged:
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

layout.write(gds_file)
print(f"STREAM {gds_file}: top cell {top.name}, {layout.cells()} cells")
if merged:
    print(f"STREAM {len(merged)} copies of the kit's cells merged, {len(list(layout.each_cell()))} cells left")

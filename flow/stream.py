# Stream a routed DEF to GDS with the kit's layouts of its cells and SRAMs
import pya

# Variables from the command line (-rd): def_file, gds_file, platform, masters
tech = pya.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{platform}/lef/{master}.lef" for master in masters.split()
]
config.macro_layout_files = [f"{platform}/gds/sg13g2_stdcell.gds"] + [
    f"{platform}/gds/{master}.gds" for master in masters.split()
]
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

layout.write(gds_file)
print(f"STREAM {gds_file}: top cell {top.name}, {layout.cells()} cells")

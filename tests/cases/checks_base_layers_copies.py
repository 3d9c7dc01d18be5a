#!/usr/bin/env python3
"""Copies of a final GDS with one cell moved, one filler removed and one Metal2 shape added."""
import argparse
import os
import sys

import klayout.db as db

SITE_UM = 0.48
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")


def first_instance(top, wanted):
    """The instance of a wanted cell with the lowest origin, so the choice repeats."""
    chosen = None
    for inst in top.each_inst():
        if inst.is_regular_array() or not wanted(inst.cell.name):
            continue
        key = (inst.trans.disp.y, inst.trans.disp.x, inst.cell.name)
        if chosen is None or key < chosen[0]:
            chosen = (key, inst)
    if chosen is None:
        sys.exit(f"no instance for the copies in {top.name}")
    return chosen[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # One logic cell a site east
    cell = first_instance(top, lambda name: name.startswith("sg13g2_") and not name.startswith(FILLERS)
                          and "tap" not in name and "antenna" not in name)
    origin = cell.trans.disp
    site = round(SITE_UM / dbu)
    cell.transform(db.Trans(site, 0))
    layout.write(os.path.join(args.folder, "moved.gds"))
    cell.transform(db.Trans(-site, 0))
    print(f"moved.gds: {cell.cell.name} at ({origin.x * dbu:.3f}, {origin.y * dbu:.3f}) moved {SITE_UM} um east")

    # One filler removed
    filler = first_instance(top, lambda name: name.startswith("sg13g2_fill_"))
    array = filler.cell_inst.dup()
    origin = filler.trans.disp
    name = filler.cell.name
    filler.delete()
    layout.write(os.path.join(args.folder, "filler.gds"))
    top.insert(array)
    print(f"filler.gds: {name} at ({origin.x * dbu:.3f}, {origin.y * dbu:.3f}) removed")

    # One Metal2 shape in the die's corner, outside the core
    box = db.DBox(1.0, 1.0, 3.0, 1.2)
    top.shapes(layout.layer(10, 0)).insert(box)
    layout.write(os.path.join(args.folder, "metal.gds"))
    print(f"metal.gds: Metal2 box {box} added")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Small SG13G2 layouts for the strict antenna check, written from scratch."""
import argparse
import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

GATE_WIDTH = 1.0
GATE_LENGTH = 0.5
WIRE_WIDTH = 0.5


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def gate_with_wire(cell, layout, x, ratio):
    """A transistor whose gate carries a Metal1 wire of ratio times its gate area."""
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, GATE_WIDTH)
    box(cell, layout, GATPOLY, x + 0.75, -0.5, x + 0.75 + GATE_LENGTH, GATE_WIDTH + 1.0)
    box(cell, layout, CONT, x + 0.92, 1.67, x + 1.08, 1.83)
    wire_length = ratio * GATE_WIDTH * GATE_LENGTH / WIRE_WIDTH
    box(cell, layout, METAL1, x + 0.75, 1.5, x + 0.75 + WIRE_WIDTH, 1.5 + wire_length)
    return 1.5 + wire_length


def driver(cell, layout, x, y):
    """A contacted diffusion of 1 um2, the drain of the net's driver."""
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)


def via1(cell, layout, x, y):
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def write(path, top, ratios):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    x = 0.0
    for kind, ratio in ratios:
        top_y = gate_with_wire(cell, layout, x, ratio)
        if kind == "metal1":
            # driver on the wire itself, so the diode is there from Metal1 on
            driver(cell, layout, x + 0.5, top_y)
            box(cell, layout, METAL1, x + 0.75, top_y - 0.5, x + 1.25, top_y + 1.0)
        elif kind == "metal2":
            # driver reached only through a Metal2 jumper, as the router leaves it
            driver(cell, layout, x + 3.0, top_y - 1.0)
            box(cell, layout, METAL1, x + 3.25, top_y - 0.75, x + 3.75, top_y + 0.25)
            via1(cell, layout, x + 1.0, top_y - 0.25)
            via1(cell, layout, x + 3.5, top_y - 0.25)
            box(cell, layout, METAL2, x + 0.75, top_y - 0.5, x + 3.75, top_y)
        x += 20.0
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # One gate at 210 with no diode, a note that passes
    write(os.path.join(arguments.folder, "antenna_note.gds"), "antenna_note", [("none", 210.0)])

    # Gates at 400: diode joined on Metal1 (clean), on Metal2 (caught), none at all (caught)
    write(os.path.join(arguments.folder, "antenna_bad.gds"), "antenna_bad",
          [("metal1", 400.0), ("metal2", 400.0), ("none", 400.0)])


if __name__ == "__main__":
    main()

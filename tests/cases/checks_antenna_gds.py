#!/usr/bin/env python3
"""Small SG13G2 layouts for the strict antenna check, drawn from scratch."""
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
PITCH = 20.0


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def place(parent, cell, x, y):
    parent.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


def gate_cell(layout):
    """A transistor of 0.5 um2 gate area with a Metal1 pad on its poly contact."""
    cell = layout.create_cell("probe_gate")
    box(layout, cell, ACTIV, 0.0, 0.0, 2.0, GATE_WIDTH)
    box(layout, cell, GATPOLY, 0.75, -0.5, 0.75 + GATE_LENGTH, GATE_WIDTH + 1.0)
    box(layout, cell, CONT, 0.92, 1.67, 1.08, 1.83)
    box(layout, cell, METAL1, 0.75, 1.5, 0.75 + WIRE_WIDTH, 2.0)
    return cell


def driver_cell(layout):
    """A contacted diffusion of 1 um2, the drain of the net's driver."""
    cell = layout.create_cell("probe_driver")
    box(layout, cell, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(layout, cell, CONT, 0.42, 0.42, 0.58, 0.58)
    box(layout, cell, METAL1, 0.25, 0.25, 0.75, 0.75)
    return cell


def via1(layout, cell, x, y):
    box(layout, cell, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def draw(layout, top, x0, y0, gates):
    """Gates in a row from (x0, y0), each with a Metal1 wire on its gate in the top cell.

    A driver on the wire itself joins on Metal1, a driver beside it only through a Metal2 jumper."""
    gate = gate_cell(layout)
    driver = driver_cell(layout)
    for number, (joined, ratio) in enumerate(gates):
        x = x0 + number * PITCH
        place(top, gate, x, y0)
        wire_end = y0 + 1.5 + ratio * GATE_WIDTH * GATE_LENGTH / WIRE_WIDTH
        box(layout, top, METAL1, x + 0.75, y0 + 1.5, x + 0.75 + WIRE_WIDTH, wire_end)
        if joined == "metal1":
            place(top, driver, x + 0.5, wire_end - 0.75)
        elif joined == "metal2":
            place(top, driver, x + 3.0, wire_end - 1.0)
            via1(layout, top, x + 1.0, wire_end - 0.25)
            via1(layout, top, x + 3.5, wire_end - 0.5)
            box(layout, top, METAL2, x + 0.75, wire_end - 0.75, x + 3.75, wire_end)


BAD_GATES = [("metal1", 400.0), ("metal2", 400.0), ("none", 400.0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--into", metavar="GDS", help="also write a copy of GDS with the bad gates added")
    parser.add_argument("--top-cell", default="sos_top")
    parser.add_argument("--at", type=float, nargs=2, default=(-200.0, 0.0), metavar=("X", "Y"),
                        help="where the bad gates go in the copy, in um")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # One gate at 210 with no diode, a note that passes
    layout = db.Layout()
    layout.dbu = 0.001
    draw(layout, layout.create_cell("antenna_note"), 0.0, 0.0, [("none", 210.0)])
    layout.write(os.path.join(arguments.folder, "antenna_note.gds"))

    # Gates at 400 whose driver joins on Metal1 (clean), on Metal2 (caught) or not at all (caught)
    layout = db.Layout()
    layout.dbu = 0.001
    draw(layout, layout.create_cell("antenna_bad"), 0.0, 0.0, BAD_GATES)
    layout.write(os.path.join(arguments.folder, "antenna_bad.gds"))

    # The same gates added to a real layout, to show that the check sees them there too
    if arguments.into:
        layout = db.Layout()
        layout.read(arguments.into)
        top = layout.cell(arguments.top_cell)
        if top is None:
            raise SystemExit(f"no cell {arguments.top_cell} in {arguments.into}")
        draw(layout, top, arguments.at[0], arguments.at[1], BAD_GATES)
        layout.write(os.path.join(arguments.folder, "antenna_planted.gds"))


if __name__ == "__main__":
    main()

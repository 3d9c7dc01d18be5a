#!/usr/bin/env python3
"""Base layers of two GDS files, which a metal-only ECO must leave as they were."""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
CONDUCTORS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
              "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
PURPOSES = ["drawing", "pin", "text"]

# A cell placed more often than this is compared over the whole die, not in windows
PLACEMENT_LIMIT = 200000
# Windows grow by 10 dbu, so that a text, whose box has no area, lies inside its own
WINDOW_MARGIN = 10
TILE_UM = 500.0


class Failure(Exception):
    pass


def kit_layers(pdk_root):
    """Names of the kit's layers by (layer, datatype), and the conductors' drawing, pin and text."""
    path = os.path.join(pdk_root, LAYER_PROPERTIES)
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the kit's layer table {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].split("/")
        if len(numbers) != 2 or not all(number.isdigit() for number in numbers):
            raise Failure(f"unparsed layer source '{source}' of {name} in {path}")
        names[(int(numbers[0]), int(numbers[1]))] = name
    by_name = {name: key for key, name in names.items()}
    allowed = {}
    for conductor in CONDUCTORS:
        if f"{conductor}.drawing" not in by_name:
            raise Failure(f"no {conductor}.drawing in {path}")
        for purpose in PURPOSES:
            key = by_name.get(f"{conductor}.{purpose}")
            if key is not None:
                allowed[key] = f"{conductor}.{purpose}"
    return names, allowed


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def placement_counts(layout, top):
    """How often each cell is placed in the flattened top."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for inst in layout.cell(index).each_inst():
            child = inst.cell_index
            counts[child] = counts.get(child, 0) + count * inst.size()
    return counts


def flat_shape_counts(layout, indexes, counts):
    totals = {}
    for key, layer in indexes.items():
        total = 0
        for cell_index, count in counts.items():
            total += count * layout.cell(cell_index).shapes(layer).size()
        totals[key] = total
    return totals


class Differences:
    """Shapes and instances that differ, as windows in their own cell's coordinates."""

    def __init__(self, layout_a, layout_b):
        self.layout_a = layout_a
        self.layout_b = layout_b
        self.windows = {}
        self.only_a = set()
        self.only_b = set()
        self.cells_only = []
        self.cell_name = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_end_layer = self.end_layer
        diff.on_layer_in_a_only = lambda info: self.only_a.add((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.only_b.add((info.layer, info.datatype))
        diff.on_cell_in_a_only = lambda cell: self.cells_only.append(("a", cell.name))
        diff.on_cell_in_b_only = lambda cell: self.cells_only.append(("b", cell.name))
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape)
            setattr(diff, f"on_{kind}_in_b_only", self.shape)
        diff.on_instance_in_a_only = lambda array, prop_id: self.instance(self.layout_a, array)
        diff.on_instance_in_b_only = lambda array, prop_id: self.instance(self.layout_b, array)
        self.identical = diff.compare(layout_a, layout_b, db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                                      | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
                                      | db.LayoutDiff.NoLayerNames)

    def begin_cell(self, cell_a, cell_b):
        self.cell_name = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def end_layer(self):
        self.layer = None

    def add(self, key, box):
        if not box.empty():
            self.windows.setdefault((key, self.cell_name), []).append(box)

    def shape(self, shape, prop_id):
        self.add(self.layer, shape.bbox())

    def instance(self, layout, array):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.add((info.layer, info.datatype), array.bbox_per_layer(layout, index))


def placements(layout, cell_index, top_index, memo):
    """Every transformation of a cell into the top, or None beyond PLACEMENT_LIMIT."""
    if cell_index in memo:
        return memo[cell_index]
    if cell_index == top_index:
        memo[cell_index] = [db.ICplxTrans()]
        return memo[cell_index]
    result = []
    for parent in layout.cell(cell_index).each_parent_inst():
        above = placements(layout, parent.parent_cell_index(), top_index, memo)
        if above is None:
            result = None
            break
        for trans in parent.child_inst().cell_inst.each_cplx_trans():
            result.extend(outer * trans for outer in above)
        if len(result) > PLACEMENT_LIMIT:
            result = None
            break
    memo[cell_index] = result
    return result


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def tiled_xor_area(layout_a, top_a, layer_a, layout_b, top_b, layer_b, threads):
    """Area of the XOR over the whole die, cut into tiles that run side by side."""
    processor = db.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), layer_a)
    processor.input("b", layout_b, top_b.cell_index(), layer_b)
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    area = Sum()
    processor.output("area", area)
    processor.queue("_output(area, _tile ? (a ^ b).area(_tile.bbox) : (a ^ b).area)")
    processor.execute("base layer XOR")
    return area.total * layout_a.dbu * layout_a.dbu


def texts(layout, top, layer, region):
    if region is None:
        iterator = top.begin_shapes_rec(layer)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, layer, region, False)
    iterator.shape_flags = db.Shapes.STexts
    found = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def compare(args):
    started = time.time()
    names, allowed = kit_layers(args.pdk_root)
    print("allowed to differ: " + ", ".join(f"{name} {key[0]}/{key[1]}" for key, name in sorted(allowed.items())))

    layout_a, top_a = read(args.before)
    layout_b, top_b = read(args.after)
    if top_a.name != top_b.name:
        raise Failure(f"top cell {top_a.name} in {args.before} against {top_b.name} in {args.after}")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failure(f"database unit {layout_a.dbu} against {layout_b.dbu}")
    print(f"top cell {top_a.name}, {layout_a.cells()} and {layout_b.cells()} cells, read in {time.time() - started:.0f} s")

    # Layers with shapes in either file
    counts_a = flat_shape_counts(layout_a, layer_indexes(layout_a), placement_counts(layout_a, top_a))
    counts_b = flat_shape_counts(layout_b, layer_indexes(layout_b), placement_counts(layout_b, top_b))
    keys = sorted(key for key in set(counts_a) | set(counts_b) if counts_a.get(key, 0) + counts_b.get(key, 0) > 0)

    # Structural differences cell by cell
    differences = Differences(layout_a, layout_b)
    if not differences.identical and not (differences.windows or differences.only_a or differences.only_b
                                          or differences.cells_only):
        raise Failure("the cells differ, but no difference was collected")
    for side, name in differences.cells_only:
        print(f"cell {name} only in {args.before if side == 'a' else args.after}")
    print(f"cells compared in {time.time() - started:.0f} s, shapes or instances differ on {len(differences.windows)} layers of cells")

    # A layer missing from one file is made there empty, after the cells are compared
    indexes_a = {key: layout_a.layer(*key) for key in keys}
    indexes_b = {key: layout_b.layer(*key) for key in keys}

    # Windows in the top's coordinates
    memo_a, memo_b = {}, {}
    windows = {}
    whole = set()
    for (key, cell_name), boxes in differences.windows.items():
        for layout, top, memo in ((layout_a, top_a, memo_a), (layout_b, top_b, memo_b)):
            cell = layout.cell(cell_name)
            if cell is None:
                continue
            transforms = placements(layout, cell.cell_index(), top.cell_index(), memo)
            if transforms is None or len(transforms) * len(boxes) > PLACEMENT_LIMIT:
                whole.add(key)
                continue
            region = windows.setdefault(key, db.Region())
            for trans in transforms:
                for box in boxes:
                    region.insert(box.transformed(trans).enlarged(WINDOW_MARGIN, WINDOW_MARGIN))

    # Flat XOR of each layer that differs in structure
    rows = []
    for key in keys:
        in_a = counts_a.get(key, 0) > 0
        in_b = counts_b.get(key, 0) > 0
        layer_a, layer_b = indexes_a[key], indexes_b[key]
        if not (in_a and in_b) or key in whole:
            area = tiled_xor_area(layout_a, top_a, layer_a, layout_b, top_b, layer_b, args.threads)
            text_count = len(texts(layout_a, top_a, layer_a, None) ^ texts(layout_b, top_b, layer_b, None))
            scope = "one file only" if not (in_a and in_b) else "whole die"
        elif key in windows:
            region = windows[key].merged()
            flat_a = db.Region(db.RecursiveShapeIterator(layout_a, top_a, layer_a, region, False))
            flat_b = db.Region(db.RecursiveShapeIterator(layout_b, top_b, layer_b, region, False))
            area = (flat_a ^ flat_b).area() * layout_a.dbu * layout_a.dbu
            text_count = len(texts(layout_a, top_a, layer_a, region) ^ texts(layout_b, top_b, layer_b, region))
            scope = f"{region.count()} windows"
        elif counts_a[key] != counts_b[key]:
            raise Failure(f"{key[0]}/{key[1]} holds {counts_a[key]} and {counts_b[key]} shapes in cells found equal")
        else:
            area, text_count, scope = 0.0, 0, "cells equal"
        rows.append((key, area, text_count, scope))

    print()
    print(f"{'layer':<22} {'gds':>7} {'before':>12} {'after':>12} {'xor um2':>12} {'xor texts':>9}  {'class':<7}  result  compared")
    base_differ = []
    allowed_differ = []
    for key, area, text_count, scope in rows:
        differs = area > 0 or text_count > 0
        kind = "allowed" if key in allowed else "base"
        if differs:
            (allowed_differ if kind == "allowed" else base_differ).append((key, area, text_count))
        print(f"{names.get(key, '-'):<22} {key[0]:>3}/{key[1]:<3} {counts_a.get(key, 0):>12,} {counts_b.get(key, 0):>12,} "
              f"{area:>12.3f} {text_count:>9,}  {kind:<7}  {'differs' if differs else 'same':<7} {scope}")
    print()

    def listing(entries):
        return ", ".join(f"{names.get(key, '-')} {key[0]}/{key[1]} ({area:.3f} um2, {count} texts)"
                         for key, area, count in entries) or "none"

    print(f"allowed layers that differ: {listing(allowed_differ)}")
    print(f"compared in {time.time() - started:.0f} s")
    base_count = sum(1 for key, *_ in rows if key not in allowed)
    if base_differ:
        print(f"FAIL base_layers: {len(base_differ)} of {base_count} base layers differ: {listing(base_differ)}")
        return 1
    print(f"PASS base_layers: {base_count} base layers equal, {len(allowed_differ)} metal, via, pin or text layers differ")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    print(f"base layers of {args.after} against {args.before}")
    try:
        return compare(args)
    except Failure as error:
        print(f"FAIL base_layers: {error}")
    except Exception as error:
        print(f"FAIL base_layers: {type(error).__name__}: {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

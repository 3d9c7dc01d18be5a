#!/usr/bin/env python3
"""Antenna ratios of a GDS under a stricter copy of the kit's antenna deck."""
import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
TOLERANCE = 1.1

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.b_{name}" for name, _ in METALS]
              + [f"Ant.d_{name}" for name, _ in VIAS]
              + ["Ant.g", "Ant.h", "Ant.i"])
REQUIRED_LAYERS = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw"]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def derive_deck(kit_deck, deck_folder, path):
    """The kit's deck with the diode counted only once a layer at or below the current one joins it."""
    with open(kit_deck) as handle:
        text = handle.read()

    # The diode flag is dropped, so every net is held to the limits without a diode, and each
    # layer's ratio counts unless the diode already belongs to the net at that layer.
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"the kit's deck {kit_deck} has {text.count(old)} copies of '{old}', not one")
        text = text.replace(old, new)

    # The derived deck lives in the build folder but reads its rule values beside the kit's.
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_folder}'", text)
    if count != 1:
        fail(f"the kit's deck {kit_deck} sets script_dir {count} times, not once")

    with open(path, "w") as handle:
        handle.write(text)


def run_deck(klayout, deck, gds, top_cell, report, threads, timeout, log_path):
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            fail(f"klayout did not finish within {timeout} s, see {log_path}")
    elapsed = time.time() - start
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0 / 1024.0
    if status != 0:
        fail(f"klayout exited with {status} after {elapsed:.0f} s, see {log_path}")
    print(f"klayout ran {elapsed:.0f} s on {threads} threads, peak {peak_gb:.1f} GB")

    with open(log_path, errors="replace") as log:
        counts = dict(re.findall(r"(\w+) has (\d+) polygons", log.read()))
    for layer in REQUIRED_LAYERS:
        if int(counts.get(layer, 0)) == 0:
            fail(f"the deck read no {layer} shapes from {gds}, so no gate was checked")


def parse_values(item):
    shape = None
    values = {}
    for value in item.iterfind("values/value"):
        text = (value.text or "").strip()
        tagged = re.match(r"\[#(\w+)\]\s*\w+:\s*(\S+)", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif re.match(r"(polygon|box|path|edge-pair|edge):", text):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[1])]
            if len(numbers) < 2:
                raise ValueError(f"no coordinates in '{text}'")
            xs = numbers[0::2]
            ys = numbers[1::2]
            shape = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return shape, values


def cumulative_ratio(category, values):
    """The ratio that the deck compared in this category, summed from the per-layer values."""
    for layers in (METALS, VIAS):
        names = [name for name, _ in layers]
        rule = category.split("_", 1)[-1]
        if category.startswith(("Ant.b_", "Ant.d_")) and rule in names:
            keys = [f"{key}_ratio" for _, key in layers[:names.index(rule) + 1]]
            if not all(key in values for key in keys):
                return None
            return sum(values[key] for key in keys)
    return None


def read_report(report, top_cell):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")

    if (root.findtext("top-cell") or "").strip() != top_cell:
        fail(f"the report {report} is of cell '{root.findtext('top-cell')}', not {top_cell}")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = (category.findtext("name") or "").strip()
        limit = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(limit.group(1)) if limit else None
    missing = [name for name in CATEGORIES if name not in limits]
    if missing:
        fail(f"the report {report} has no category {', '.join(missing)}, so the deck did not run to its end")

    markers = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        try:
            place, values = parse_values(item)
        except ValueError as error:
            fail(f"cannot read a marker of {category} in {report}: {error}")
        if place is None:
            fail(f"a marker of {category} in {report} has no shape")
        ratio = cumulative_ratio(category, values)
        markers.append({"category": category, "cell": cell, "place": place, "ratio": ratio,
                        "limit": limits.get(category),
                        "multiplicity": int(item.findtext("multiplicity") or 1)})
    return limits, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--deck", help="derived deck, beside the report by default")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    parser.add_argument("--places", type=int, default=20, help="places listed beyond the notes")
    arguments = parser.parse_args()

    gds = os.path.abspath(arguments.gds)
    report = os.path.abspath(arguments.report)
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    deck_folder = os.path.join(arguments.pdk_root, DECK_FOLDER)
    kit_deck = os.path.join(deck_folder, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck {kit_deck} under PDK_ROOT")

    os.makedirs(os.path.dirname(report), exist_ok=True)
    deck = os.path.abspath(arguments.deck or os.path.join(os.path.dirname(report), "antenna_strict.drc"))
    derive_deck(kit_deck, deck_folder, deck)
    if os.path.exists(report):
        os.remove(report)
    print(f"strict antenna deck {deck} on {gds}, top cell {arguments.top_cell}")
    run_deck(arguments.klayout, deck, gds, arguments.top_cell, report, arguments.threads,
             arguments.timeout, os.path.splitext(report)[0] + "_klayout.log")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")

    limits, markers = read_report(report, arguments.top_cell)

    # One line per category
    for category in CATEGORIES:
        found = [marker for marker in markers if marker["category"] == category]
        count = sum(marker["multiplicity"] for marker in found)
        ratios = [marker["ratio"] for marker in found if marker["ratio"] is not None]
        worst = f"worst {max(ratios):.1f}" if ratios else "no ratio" if found else "-"
        limit = limits[category]
        limit_text = f"limit {limit:g}" if limit is not None else "no limit"
        print(f"category {category:16s} {count:6d} markers  {worst:14s} {limit_text}")
    unknown = sorted({marker["category"] for marker in markers} - set(CATEGORIES))
    for category in unknown:
        count = sum(marker["multiplicity"] for marker in markers if marker["category"] == category)
        print(f"category {category:16s} {count:6d} markers  (not a rule of this check)")

    # One entry per gate, judged by its worst ratio against its category's limit
    gates = {}
    for marker in markers:
        key = (marker["cell"], round(marker["place"][0], 3), round(marker["place"][1], 3))
        if marker["ratio"] is None or not marker["limit"]:
            excess = float("inf")
        else:
            excess = marker["ratio"] / marker["limit"]
        gate = gates.setdefault(key, {"excess": -1.0, "first": marker["category"], **marker})
        if excess > gate["excess"]:
            gate.update(marker, excess=excess, first=gate["first"])
    over = sorted((gate for gate in gates.values() if gate["excess"] > TOLERANCE),
                  key=lambda gate: -gate["excess"])
    notes = sorted((gate for gate in gates.values() if gate["excess"] <= TOLERANCE),
                   key=lambda gate: -gate["excess"])

    def describe(gate):
        ratio = f"{gate['ratio']:.1f}" if gate["ratio"] is not None else "no ratio"
        x, y = gate["place"]
        where = f"({x:.3f}, {y:.3f}) um in {gate['cell']}"
        if gate["cell"] != arguments.top_cell:
            where += " (cell coordinates)"
        return f"{ratio} on {gate['category']} (first {gate['first']}) at {where}"

    for gate in notes:
        print(f"note {describe(gate)}")
    for gate in over[:arguments.places]:
        print(f"over {describe(gate)}")
    if len(over) > arguments.places:
        print(f"over ... {len(over) - arguments.places} more gates in {report}")

    if over:
        fail(f"{len(over)} of {len(gates)} gates marked are over {TOLERANCE:g} times the limit, "
             f"worst {describe(over[0])}")
    print(f"PASS antenna_strict: no gate over {TOLERANCE:g} times the limit, notes on {len(notes)} of "
          f"{len(gates)} gates marked")


if __name__ == "__main__":
    main()

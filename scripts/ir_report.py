#!/usr/bin/env python3
"""Static IR drop of one level at peak and at 1.25 times peak, from a sign-off run's own solution."""
import argparse
import hashlib
import json
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")
NEAR_UM = 25.0


def fail(message):
    print(f"FAIL ir_report: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"{report['name']}'s report.json has no figure {name}")
    return float(value)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, sizes):
    """Die box, fixed blocks and every instance's master."""
    die = None
    units = None
    blocks = []
    masters = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, status, x, y, orient = match.groups()
                masters[name] = master
                if status == "FIXED" and master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    blocks.append((name, master, x0, y0, x0 + width, y0 + height))
    if die is None or units is None:
        fail(f"no DIEAREA or UNITS in {path}")
    return [value / units for value in die], blocks, masters


def read_voltages(path, rail, supply_mv):
    """Drop in mV at every cell and block terminal of the rail, with the terminal's place."""
    rows = []
    with open(path) as stream:
        header = stream.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"unparsed header of {path}: {header}")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                fail(f"unparsed row of {path}: {line.strip()}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"unparsed row of {path}: {line.strip()}")
            drop = supply_mv - 1000.0 * volts if rail == "VDD" else 1000.0 * volts
            rows.append((drop, fields[0], x, y))
    if not rows:
        fail(f"{path} has no terminals")
    return rows


def read_stacks(path):
    """Places of the Metal1 to Metal2 cuts, where the grid reaches the cell rails."""
    stacks = []
    with open(path) as stream:
        stream.readline()
        for line in stream:
            if line.startswith("Metal1,") and ",Metal2," in line:
                fields = line.split(",")
                stacks.append((float(fields[1]), float(fields[2])))
    return stacks


def region(x, y, blocks):
    best = None
    for name, _, x0, y0, x1, y1 in blocks:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            side = "inside" if distance == 0 else ("west" if x < x0 else "east" if x > x1 else "south" if y < y0 else "north")
            best = (distance, name, side)
    if best is None:
        return "no block in the layout"
    distance, name, side = best
    if side == "inside":
        return f"over {name}"
    if distance <= NEAR_UM:
        return f"beside {name}, {distance:.1f} um off its {side} edge"
    return f"{distance:.0f} um {side} of {name}"


def ir_item(report, rail):
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    item = items.get(f"drop/{rail}")
    if item is None:
        fail(f"{report['name']}'s report.json has no ir item drop/{rail}")
    match = re.match(r"([\d.e+-]+) % \(at most ([\d.]+)\), ([\d.e+-]+) mV at (\S+) \(([\d.-]+), ([\d.-]+)\)", item["text"])
    if not match:
        fail(f"unparsed ir item drop/{rail}: {item['text']}")
    percent, limit, millivolts, instance, x, y = match.groups()
    return float(percent), float(limit), float(millivolts), instance, float(x), float(y)


def level(run, def_path, lefs, scale, bin_um):
    report = read_json(os.path.join(run, "report.json"))
    name = report.get("name", "?")
    recorded = report.get("inputs", {}).get(os.path.relpath(def_path))
    if recorded is None:
        fail(f"the run {run} names no layout {os.path.relpath(def_path)} among its inputs")
    if recorded != sha256(def_path):
        fail(f"the run {run} was made on another {def_path} than the one in the build, so its drop and currents are stale")
    die, blocks, masters = read_def(def_path, macro_sizes(lefs))
    power = {item["name"]: item["text"] for item in report["checks"].get("power", {}).get("items", [])}
    corner = re.search(r"corner \w*?_(\d+)p(\d+)V_", power.get("total", ""))
    if not corner:
        fail(f"no corner voltage in the power item of {run}: {power.get('total')}")
    supply_mv = 1000.0 * float(f"{corner.group(1)}.{corner.group(2)}")
    rails = {}
    for rail in RAILS:
        percent, limit, millivolts, instance, x, y = ir_item(report, rail)
        if abs(100.0 * millivolts / percent - supply_mv) > 0.002 * supply_mv:
            fail(f"the {rail} item gives {millivolts} mV as {percent}%, which is not of a {supply_mv:.0f} mV supply")
        rows = read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv"), rail, supply_mv)
        worst = max(rows, key=lambda row: (row[0], row[1] == instance))
        if abs(worst[0] - millivolts) > max(0.002, 0.005 * millivolts):
            fail(f"the worst {rail} drop in the voltage file, {worst[0]:.3f} mV at {worst[1]}, is not the report's {millivolts} mV")
        stacks = read_stacks(os.path.join(run, "ir", f"{rail}.current.csv"))
        if not stacks:
            fail(f"no Metal1 to Metal2 cuts of {rail} in {run}/ir")
        stack = min(stacks, key=lambda point: math.hypot(point[0] - worst[2], point[1] - worst[3]))
        columns = math.ceil((die[2] - die[0]) / bin_um)
        bins = {}
        for drop, _, px, py in rows:
            key = (int((px - die[0]) / bin_um), int((py - die[1]) / bin_um))
            if drop > bins.get(key, -1.0):
                bins[key] = drop
        rails[rail] = {
            "supply_mv": supply_mv,
            "limit_pct": limit,
            "peak_mv": worst[0],
            "scaled_mv": scale * worst[0],
            "instance": worst[1],
            "master": masters.get(worst[1], "?"),
            "x": worst[2],
            "y": worst[3],
            "stack": stack,
            "stack_um": math.hypot(stack[0] - worst[2], stack[1] - worst[3]),
            "region": region(worst[2], worst[3], blocks),
            "blocks": {row[1]: row[0] for row in rows if row[1] in {block[0] for block in blocks}},
            "bins": [[i, j, round(drop, 4)] for (i, j), drop in sorted(bins.items()) if i < columns],
        }
    return {
        "name": name,
        "run": run,
        "verdict": report.get("verdict", "?"),
        "def": def_path,
        "die": die,
        "blocks": [list(block) for block in blocks],
        "rails": rails,
        "bin_um": bin_um,
        "power_mw": figure(report, "power_mw"),
        "macro_power_mw": figure(report, "macro_power_mw"),
        "peak_start_ns": figure(report, "bench_peak_start_ns"),
        "peak_end_ns": figure(report, "bench_peak_end_ns"),
        "workload_ns": figure(report, "workload_ns"),
        "power_text": power.get("total", "no total power item"),
        "power_notes": report["checks"].get("power", {}).get("notes", []),
        "ir_notes": report["checks"].get("ir", {}).get("notes", []),
        "inputs": report.get("inputs", {}),
    }


def write_level(out, data, scale):
    name = data["name"]
    out.append(f"Static IR drop of {name}")
    out.append(f"sign-off run {data['run']} ({data['verdict']}), layout {data['def']}")
    out.append("")
    out.append("Workload window")
    out.append(f"  bench FIGURE peak_start_ns {data['peak_start_ns']:.0f} and peak_end_ns {data['peak_end_ns']:.0f}, "
               f"{data['workload_ns']:.0f} ns of activity")
    out.append(f"  {data['power_text']}")
    out.append(f"  of which {data['macro_power_mw']:.2f} mW in macros (SRAMs at the kit's Liberty, partitions at their own run's power)")
    for note in data["power_notes"] + data["ir_notes"]:
        out.append(f"  note: {note}")
    out.append("")
    out.append(f"Worst drop by rail, at peak and scaled by {scale:.2f}")
    out.append(f"  {'rail':<5} {'peak mV':>8} {'peak %':>7} {'scaled mV':>10} {'scaled %':>9} {'limit %':>8}  at (x, y) um, instance")
    for rail, values in data["rails"].items():
        supply = values["supply_mv"]
        out.append(f"  {rail:<5} {values['peak_mv']:8.3f} {100 * values['peak_mv'] / supply:7.3f} {values['scaled_mv']:10.3f} "
                   f"{100 * values['scaled_mv'] / supply:9.3f} {values['limit_pct']:8.2f}  "
                   f"({values['x']:.2f}, {values['y']:.2f}) {values['instance']} ({values['master']})")
        out.append(f"  {'':<5} {values['region']}; nearest grid cut to the rail at "
                   f"({values['stack'][0]:.2f}, {values['stack'][1]:.2f}), {values['stack_um']:.1f} um away")
    out.append(f"  limit % is the level's share of the specification's 2%, at peak (sign-off's ir_drop_pct)")
    out.append("")


def write_hierarchy(out, top, part, scale, target_pct):
    out.append(f"Drop of both levels added, scaled by {scale:.2f}, against the specification's {target_pct:.1f}%")
    out.append(f"  {'rail':<5} {'top %':>7} {'part %':>7} {'sum %':>7}   at each partition's terminal in the top's solution")
    verdict = True
    for rail in RAILS:
        supply = top["rails"][rail]["supply_mv"]
        top_pct = 100 * top["rails"][rail]["scaled_mv"] / supply
        part_pct = 100 * part["rails"][rail]["scaled_mv"] / part["rails"][rail]["supply_mv"]
        total = top_pct + part_pct
        verdict = verdict and total <= target_pct
        terminals = top["rails"][rail]["blocks"]
        partitions = sorted(name for name in terminals if top_master(top, name) == part["name"])
        if not partitions:
            fail(f"the top's {rail} solution has no terminal of a {part['name']} instance")
        at_pins = ", ".join(f"{name} {100 * scale * terminals[name] / supply + part_pct:.3f}%" for name in partitions)
        out.append(f"  {rail:<5} {top_pct:7.3f} {part_pct:7.3f} {total:7.3f}   {at_pins}")
    out.append("  The sum adds the top's worst point anywhere to the partition's worst, as a bound.")
    out.append("")
    return verdict


def top_master(top, name):
    for block in top["blocks"]:
        if block[0] == name:
            return block[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF, as the run names it")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of its blocks")
    parser.add_argument("--part-run", help="the partition's sign-off run, for the top")
    parser.add_argument("--part-def", help="the partition's final DEF, for the top")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--target-pct", type=float, default=2.0)
    parser.add_argument("--bin-um", type=float, default=8.0)
    parser.add_argument("--out", required=True, help="folder for ir.txt and drop_map.json")
    arguments = parser.parse_args()

    for path in [os.path.join(arguments.run, "report.json"), arguments.def_path] + arguments.lef:
        if not os.access(path, os.R_OK):
            fail(f"cannot read {path}")
    data = level(arguments.run, arguments.def_path, arguments.lef, arguments.scale, arguments.bin_um)
    out = []
    write_level(out, data, arguments.scale)
    verdict = True
    if arguments.part_run:
        if not arguments.part_def:
            fail("--part-run needs --part-def")
        used = data["inputs"].get(os.path.join(os.path.relpath(arguments.part_run), "report.json"))
        if used != sha256(os.path.join(arguments.part_run, "report.json")):
            fail(f"the top's run did not read the partition run {arguments.part_run}")
        part = level(arguments.part_run, arguments.part_def, arguments.lef, arguments.scale, arguments.bin_um)
        verdict = write_hierarchy(out, data, part, arguments.scale, arguments.target_pct)
    out.append(f"Figures at {arguments.scale:.2f} times peak are the sign-off solution multiplied by {arguments.scale:.2f}. "
               "The grid is resistive and every load is a fixed current, so each drop is proportional to the load.")
    if arguments.part_run:
        word = "PASS" if verdict else "FAIL"
        out.append(f"{word} ir_report: both levels' worst drops added at {arguments.scale:.2f} times peak, "
                   f"limit {arguments.target_pct:.1f}% per rail")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "ir.txt"), "w") as stream:
        stream.write("\n".join(out) + "\n")
    with open(os.path.join(arguments.out, "drop_map.json"), "w") as stream:
        json.dump({key: data[key] for key in ("name", "run", "die", "blocks", "rails", "bin_um",
                                              "peak_start_ns", "peak_end_ns", "power_mw")} | {"scale": arguments.scale}, stream)
    print("\n".join(out))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()

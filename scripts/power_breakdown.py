#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

KINDS = ["sram", "clock", "registers", "combinational"]
KIND_TITLES = {
    "sram": "SRAM",
    "clock": "Clock network",
    "registers": "Registers",
    "combinational": "Combinational",
}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The trees' buffers and inverters, the trunks and the branch delay buffers
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_|ring_clk_)|_trunk|_delay\d*$")
CLOCK_TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
REGISTER_CELL = re.compile(r"^sg13g2_(sdfrbpq|dfrbp|dfrbpq|dllr\w*)_\d+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PARTITION_CELL = "sos_part"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return figures, float(figures["power_mw"])
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        fail(f"{path} has no figures.power_mw")


def kind_of(name, cell):
    if SRAM_CELL.match(cell):
        return "sram"
    if CLOCK_GATE_CELL.match(cell):
        return "clock"
    if CLOCK_TREE_CELL.match(cell) and CLOCK_NAME.search(name):
        return "clock"
    if REGISTER_CELL.match(cell):
        return "registers"
    return "combinational"


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    parts = [re.sub(r"(\[\d+\])+.*$|\$.*$", "", part) for part in name.lstrip("\\").split(".")]
    if parts[0] == "u_datapath" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def read_table(path):
    level = {
        "dynamic": defaultdict(float),
        "leakage": 0.0,
        "sum": 0.0,
        "units": defaultdict(lambda: [0, 0.0]),
        "partitions": [],
    }
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            level["sum"] += total
            if cell == PARTITION_CELL:
                level["partitions"].append((name, total))
                continue
            kind = kind_of(name, cell)
            level["dynamic"][kind] += internal + switching
            level["leakage"] += leakage
            if kind == "registers":
                unit = level["units"][unit_of(name)]
                unit[0] += 1
                unit[1] += internal + switching
    return level


def milliwatts(watts):
    return watts * 1e3


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-instances", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-instances", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--units", type=int, default=8, help="register units listed per level")
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    arguments = parser.parse_args()

    top_figures, top_power = read_report(arguments.top_report)
    part_figures, part_power = read_report(arguments.part_report)
    top = read_table(arguments.top_instances)
    part = read_table(arguments.part_instances)

    if len(top["partitions"]) != 4:
        fail(f"{arguments.top_instances}: {len(top['partitions'])} sos_part instances, expected 4")
    for name, total in top["partitions"]:
        if total != 0.0:
            fail(f"{arguments.top_instances}: {name} carries {milliwatts(total):.3f} mW, expected 0")

    # Sum checks against sign-off's power_mw
    top_own_power = top_power - 4 * part_power
    checks = [
        ("One partition", milliwatts(part["sum"]), part_power),
        ("Top own cells", milliwatts(top["sum"]), top_own_power),
        ("Total", milliwatts(top["sum"] + 4 * part["sum"]), top_power),
    ]
    check_rows = []
    failures = []
    for title, summed, reported in checks:
        difference = summed - reported
        percent = 100.0 * difference / reported
        check_rows.append([title, f"{summed:.3f}", f"{reported:.3f}", f"{difference:+.4f}", f"{percent:+.4f}"])
        if abs(percent) > arguments.tolerance:
            failures.append(f"{title.lower()}: table {summed:.3f} mW against power_mw {reported:.3f} mW ({percent:+.2f}%)")

    print("Table sums against power_mw")
    print()
    print(table(["Level", "Table (mW)", "power_mw (mW)", "Difference (mW)", "Difference (%)"], check_rows))
    print()
    if failures:
        for failure in failures:
            print(f"power_breakdown: {failure}, more than {arguments.tolerance}%", file=sys.stderr)
        sys.exit(1)

    # Level and kind
    def row(title, level, scale):
        values = [milliwatts(level["dynamic"][kind]) * scale for kind in KINDS]
        values.append(milliwatts(level["leakage"]) * scale)
        total = sum(values)
        return [title] + [f"{value:.2f}" for value in values] + [f"{total:.2f}", f"{100.0 * total / top_power:.1f}"]

    rows = [
        row("Top own cells", top, 1),
        row("One partition", part, 1),
        row("Four partitions", part, 4),
    ]
    totals = [sum(float(line[i]) for line in (rows[0], rows[2])) for i in range(1, 7)]
    rows.append(["Total"] + [f"{value:.2f}" for value in totals] + [f"{100.0 * totals[-1] / top_power:.1f}"])
    shares = ["Share (%)"] + [f"{100.0 * value / top_power:.1f}" for value in totals] + [""]
    rows.append(shares)
    header = ["Level"] + [f"{KIND_TITLES[kind]} (mW)" for kind in KINDS] + ["Leakage (mW)", "Total (mW)", "Share (%)"]
    print(f"Power by level and kind (mW, share of {top_power:.1f} mW)")
    print()
    print(table(header, rows))
    print()

    # Sign-off's own groups
    keys = ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw")
    top_groups = [float(top_figures[key]) for key in keys]
    # The top's macro group holds the four partitions
    top_groups[0] -= 4 * part_power
    group_rows = [
        ["Top own cells"] + [f"{value:.2f}" for value in top_groups],
        ["One partition"] + [f"{float(part_figures[key]):.2f}" for key in keys],
    ]
    print("Sign-off's own groups from report.json (mW, leakage included in each group and also shown alone)")
    print()
    print(table(["Level", "macro", "clock", "sequential", "combinational", "leakage"], group_rows))
    print()

    # Registers by unit
    for title, level in (("Top own cells", top), ("One partition", part)):
        units = sorted(level["units"].items(), key=lambda item: -item[1][1])
        registers = milliwatts(level["dynamic"]["registers"])
        unit_rows = []
        for unit, (count, watts) in units[:arguments.units]:
            unit_rows.append([f"``{unit}``", count, f"{milliwatts(watts):.2f}", f"{100.0 * milliwatts(watts) / registers:.1f}"])
        rest = units[arguments.units:]
        if rest:
            unit_rows.append([f"{len(rest)} other units", sum(count for _, (count, _) in rest),
                              f"{sum(milliwatts(watts) for _, (_, watts) in rest):.2f}",
                              f"{100.0 * sum(milliwatts(watts) for _, (_, watts) in rest) / registers:.1f}"])
        print(f"Registers by unit, {title.lower()} (internal and switching, {registers:.2f} mW)")
        print()
        print(table(["Unit", "Registers", "mW", "Share of level's registers (%)"], unit_rows))
        print()
    print("Combinational cells carry flat names (_NNN_) and are left per level.")


if __name__ == "__main__":
    main()

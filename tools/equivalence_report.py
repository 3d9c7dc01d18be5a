#!/usr/bin/env python3
"""Accounts for every register of a final netlist's two equivalence steps, from eqcheck's reports."""
import argparse
import json
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w*|sg13g2_dl[hl]\w*)\s+\\?spare_")
GATE = re.compile(r"^\s*sg13g2_s?lgcp\w*\s+\\?spare_")


def spare_flops(netlist):
    with open(netlist) as lines:
        return sum(1 for line in lines if FLOP.match(line))


def spare_gates(netlist):
    """Spare clock gates, whose latches the checker counts as registers."""
    with open(netlist) as lines:
        return sum(1 for line in lines if GATE.match(line))


def read_report(path, step):
    with open(path) as text:
        report = json.load(text)
    if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        sys.exit(f"FAIL {step}: {report['verdict']} (exit {report['exit_code']}), see {path}")
    designs = report["designs"]
    if any(design["compare_points"]["open"] for design in designs):
        sys.exit(f"FAIL {step}: compare points left open, see {path}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-report", required=True)
    parser.add_argument("--layout-report", required=True)
    parser.add_argument("--stitched", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    stitched_spares = spare_flops(arguments.stitched)
    final_spares = spare_flops(arguments.final)
    stitched_gates = spare_gates(arguments.stitched)
    final_gates = spare_gates(arguments.final)
    failures = []

    # RTL against the stitched netlist, registers free
    rtl = read_report(arguments.rtl_report, "rtl")
    rtl_points = rtl["comparison"]["compare_points_compared"]
    golden_stores, stitched_stores = rtl["counted"]["stores"]
    print(f"{arguments.top} rtl: {rtl_points} compare points of the RTL proved "
          f"({rtl['designs'][1]['compare_points']['collected']} in the netlist), "
          f"{golden_stores} registers in the RTL, {stitched_stores} in the stitched netlist "
          f"of which {stitched_spares} spare flops and {stitched_gates} spare clock gates, "
          f"{rtl['resources']['wall_s']:.1f} s")
    if stitched_stores != golden_stores + stitched_spares + stitched_gates:
        failures.append(f"rtl: {stitched_stores} registers in the stitched netlist, expected "
                        f"{golden_stores} of the RTL, {stitched_spares} spare flops and {stitched_gates} spare clock gates")

    # Stitched against final, register by register
    layout = read_report(arguments.layout_report, "layout")
    registers = layout["registers"]
    unpaired_stitched, unpaired_final = registers["unpaired"]
    added_spares = final_spares - stitched_spares + final_gates - stitched_gates
    print(f"{arguments.top} layout: {layout['comparison']['compare_points_compared']} compare points proved, "
          f"{registers['paired']} registers paired, without partner {unpaired_stitched} in the stitched "
          f"netlist and {unpaired_final} in the final one, spare flops added after stitching "
          f"{added_spares}, {layout['resources']['wall_s']:.1f} s")
    # The checker pairs spare flops by name but leaves the latches of spare
    # clock gates, held closed by their ties, without a partner on both sides.
    # It names no unpaired register, so only the counts can be held.
    if unpaired_stitched > stitched_gates:
        failures.append(f"layout: {unpaired_stitched} registers of the stitched netlist without partner, "
                        f"more than its {stitched_gates} spare clock gates")
    if unpaired_final != unpaired_stitched + added_spares:
        failures.append(f"layout: {unpaired_final} registers of the final netlist without partner, "
                        f"but {unpaired_stitched} in the stitched netlist and {added_spares} spare cells added after stitching")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {arguments.top}: final netlist equal to the RTL")


if __name__ == "__main__":
    main()

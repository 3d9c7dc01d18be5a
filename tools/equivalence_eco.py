#!/usr/bin/env python3
"""Accounts for the equivalence steps of a functional metal-only ECO, from eqcheck's reports."""
import argparse
import json
import sys

from equivalence_report import spare_flops, spare_gates


def read(path):
    with open(path) as text:
        return json.load(text)


def proved(report, path, step, failures):
    if report["exit_code"] != 0 or report["verdict"] != "EQUIVALENT":
        failures.append(f"{step}: {report['verdict']} (exit {report['exit_code']}), see {path}")
        return False
    if any(design["compare_points"]["open"] for design in report["designs"]):
        failures.append(f"{step}: compare points left open, see {path}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-report", required=True, help="new RTL against its synthesized netlist")
    parser.add_argument("--base-rtl-report", required=True, help="base RTL against its synthesized netlist")
    parser.add_argument("--layout-report", required=True, help="new synthesized netlist against the ECO's netlist")
    parser.add_argument("--base-report", required=True, help="base synthesized netlist against the ECO's netlist")
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="registers that the ECO changes")
    arguments = parser.parse_args()
    failures = []

    # Each RTL against its own synthesized netlist, registers free
    for name, path in (("rtl", arguments.rtl_report), ("base rtl", arguments.base_rtl_report)):
        report = read(path)
        if proved(report, path, name, failures):
            print(f"{arguments.top} {name}: {report['comparison']['compare_points_compared']} compare points proved, "
                  f"{report['resources']['wall_s']:.1f} s")

    # The new synthesized netlist against the ECO's, register by register
    layout = read(arguments.layout_report)
    if proved(layout, arguments.layout_report, "layout", failures):
        golden_stores, final_stores = layout["counted"]["stores"]
        flops = spare_flops(arguments.final)
        gates = spare_gates(arguments.final)
        print(f"{arguments.top} layout: {layout['comparison']['compare_points_compared']} compare points proved, "
              f"{golden_stores} registers synthesized, {final_stores} in the ECO's netlist of which {flops} spare flops "
              f"and {gates} spare clock gates, {layout['resources']['wall_s']:.1f} s")
        if final_stores != golden_stores + flops + gates:
            failures.append(f"layout: {final_stores} registers in the ECO's netlist, expected {golden_stores} "
                            f"synthesized, {flops} spare flops and {gates} spare clock gates")

    # The base against the ECO's netlist differs at the changed registers alone
    base = read(arguments.base_report)
    comparison = base["comparison"]
    differing = sorted(difference["golden"].rsplit(":", 1)[0] for difference in comparison["differences"])
    print(f"{arguments.top} base: {base['verdict']} (exit {base['exit_code']}), "
          f"{comparison['compare_points_compared']} compare points, differing: {', '.join(differing) or 'none'}")
    if base["exit_code"] != 1 or base["verdict"] != "NOT-EQUIVALENT":
        failures.append(f"base: {base['verdict']} (exit {base['exit_code']}), a proved difference was expected")
    elif comparison["differences_truncated"] or comparison["differences_found"] != len(differing):
        failures.append(f"base: {comparison['differences_found']} differences found, {len(differing)} listed")
    elif differing != sorted(arguments.changed):
        failures.append(f"base: differing registers {differing}, expected {sorted(arguments.changed)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {arguments.top}: the ECO's netlist equal to the new RTL, and different from the base at "
          f"{', '.join(sorted(arguments.changed))} alone")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Routed length of named nets in one or more DEF files, by layer."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def lengths(path, names):
    """Length in DEF units of each named net, by layer, from its ROUTED and NEW segments."""
    wanted = set(names)
    found = {}
    units = None
    with open(path) as handle:
        in_nets = False
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            elif in_nets and words[0] == "-":
                name = words[1].replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    found[net] = {}
            if not in_nets or net is None:
                continue
            routed = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if routed is None:
                continue
            layer = routed.group(1)
            points = POINT.findall(routed.group(2))
            total = 0
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                previous = (int(x), int(y))
            found[net][layer] = found[net].get(layer, 0) + total
    if units is None:
        sys.exit(f"FAIL net_lengths: {path} gives no units")
    return found, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("--nets-file", help="one net a line, added to the nets named")
    parser.add_argument("nets", nargs="*")
    args = parser.parse_args()
    if args.nets_file:
        with open(args.nets_file) as handle:
            args.nets += [line.strip() for line in handle if line.strip()]
    if not args.nets:
        sys.exit("FAIL net_lengths: no net named")

    results = []
    for item in args.defs:
        label, path = item.split("=", 1)
        found, units = lengths(path, args.nets)
        results.append((label, found, units))
    print("net " + " ".join(f"{label}_um" for label, _, _ in results) + " layers_of_" + results[-1][0])
    for net in args.nets:
        columns = []
        for label, found, units in results:
            columns.append("none" if net not in found else f"{sum(found[net].values()) / units:.1f}")
        last = results[-1]
        layers = ",".join(f"{layer}:{length / last[2]:.1f}" for layer, length in sorted(last[1].get(net, {}).items()))
        print(f"{net} {' '.join(columns)} {layers or '-'}")


if __name__ == "__main__":
    main()

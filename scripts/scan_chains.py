#!/usr/bin/env python3
"""Scan chain lengths of a stitched netlist, traced from scan_in[k] to scan_out[k]."""
import argparse
import os
import re
import sys

from netlist import bits, read_netlists

CHAINS = 5


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_spare(instance):
    return instance.startswith("spare_")


def trace(modules, name, memo):
    """Lengths of the module's chains and its own count of scan flops."""
    if name in memo:
        return memo[name]
    module = modules[name]
    loads = {}
    flops = 0
    spares = 0
    for cell, instance, pins in module.instances:
        connected = {pin: [module.root(bit) for bit in bits(module, words)] for pin, words in pins.items()}
        if is_scan_flop(cell):
            # A spare flop on a chain would make the chains longer than the count
            if is_spare(instance):
                spares += 1
            else:
                flops += 1
            loads.setdefault(connected["SCD"][0], []).append(("flop", instance, connected.get("Q", [None])[0]))
        elif re.match(r"sg13g2_(buf|inv|dlygate\w+?)_\d", cell):
            output = connected.get("X", connected.get("Y"))
            if output is None:
                continue
            loads.setdefault(connected["A"][0], []).append(("buffer", instance, output[0]))
        elif cell in modules:
            inner, inner_flops, inner_spares = trace(modules, cell, memo)
            flops += inner_flops
            spares += inner_spares
            ins, outs = connected["scan_in"][::-1], connected["scan_out"][::-1]
            for k in range(CHAINS):
                loads.setdefault(ins[k], []).append(("block", f"{instance}:{k}:{inner[k]}", outs[k]))
    lengths = []
    for k in range(CHAINS):
        net = module.root(f"scan_in[{k}]")
        end = module.root(f"scan_out[{k}]")
        length = 0
        seen = set()
        while net != end:
            if net in seen:
                raise SystemExit(f"FAIL scan_chains: chain {k} of {name} loops at net {net}")
            seen.add(net)
            steps = []
            frontier = [net]
            while frontier:
                node = frontier.pop()
                if node == end and node != net:
                    steps.append(("end", "scan_out", end))
                for kind, instance, output in loads.get(node, []):
                    if kind == "buffer":
                        frontier.append(output)
                    else:
                        steps.append((kind, instance, output))
            if len(steps) != 1:
                found = ", ".join(instance for _, instance, _ in steps) or "nothing"
                raise SystemExit(f"FAIL scan_chains: chain {k} of {name} continues from net {net} into {found}")
            kind, instance, output = steps[0]
            if kind == "end":
                break
            length += int(instance.split(":")[2]) if kind == "block" else 1
            net = output
        lengths.append(length)
    memo[name] = (lengths, flops, spares)
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="file of +lengthK=N lines for the shift testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    for path in options.netlists:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL scan_chains: cannot read {path}")
    modules = read_netlists(options.netlists)
    if options.top not in modules:
        raise SystemExit(f"FAIL scan_chains: no module {options.top} in {' '.join(options.netlists)}")
    lengths, flops, spares = trace(modules, options.top, {})
    print(f"scan chains of {options.top}: {', '.join(map(str, lengths))} flops, {flops} scan flops in all, "
          f"{spares} spare flops off the chains")
    if sum(lengths) != flops or min(lengths) == 0:
        print(f"FAIL scan_chains: the chains hold {sum(lengths)} of {flops} scan flops")
        sys.exit(1)
    if options.plusargs:
        with open(options.plusargs, "w") as stream:
            for k, length in enumerate(lengths):
                stream.write(f"+length{k}={length}\n")


if __name__ == "__main__":
    main()

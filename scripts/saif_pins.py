#!/usr/bin/env python3
"""Moves the simulator's net activity onto the pins that drive each net, as the timer reads it."""
import argparse
import os
import re
import sys

from netlist import bits, read_netlists

NET_LINE = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)\s*$")
DURATIONS = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)")


# Time at an unknown value is split evenly between 0 and 1, because the timer skips a pin that
# was never known in the window (a register of a stopped partition that has no reset).
def known(durations):
    found = DURATIONS.search(durations)
    if not found:
        raise SystemExit(f"FAIL saif_pins: unparsed durations {durations}")
    low, high, unknown = map(int, found.groups())
    return DURATIONS.sub(f"(T0 {low + unknown // 2}) (T1 {high + unknown - unknown // 2}) (TX 0)", durations)


def output_pins(liberty_paths):
    outputs = {}
    for path in liberty_paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


# The timer's reader takes brackets, dots and dollars as they stand, and only these need a backslash
def escape(name):
    return re.sub(r"([\s()/\\])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def drivers(module, outputs, modules):
    """Driver pin of each net, or None for a net that a block below drives."""
    found = {}
    for cell, instance, pins in module.instances:
        if cell in modules:
            for pin, words in pins.items():
                if modules[cell].directions.get(pin) == "output":
                    for net in bits(module, words):
                        found.setdefault(module.root(net), None)
            continue
        if cell not in outputs:
            raise SystemExit(f"FAIL saif_pins: cell {cell} of {instance} is in no Liberty file")
        for pin, words in pins.items():
            if pin not in outputs[cell]:
                continue
            nets = bits(module, words)
            for index, net in enumerate(nets):
                name = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                found.setdefault(module.root(net), (instance, name))
    return found


def read_saif(path):
    """Header lines, and the nets of every scope, by scope path."""
    header = []
    scopes = {}
    stack = []
    in_nets = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE"):
                stack.append(unescape(text.split(None, 1)[1]))
                scopes.setdefault(tuple(stack), [])
            elif text == "(NET":
                in_nets = True
            elif text == ")" and in_nets:
                in_nets = False
            elif text == ")" and stack:
                stack.pop()
            elif not stack:
                if text != ")":
                    header.append(text)
            elif text:
                found = NET_LINE.match(text)
                if not in_nets or not found:
                    raise SystemExit(f"FAIL saif_pins: unparsed line in {path}: {text}")
                scopes[tuple(stack)].append((unescape(found.group(1)), known(found.group(2))))
    return header, scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="path of the design in the activity file, such as sos_tb/dut")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    for path in [*options.netlists, *options.liberty, options.saif]:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL saif_pins: cannot read {path}")

    modules = read_netlists(options.netlists)
    outputs = output_pins(options.liberty)
    header, scopes = read_saif(options.saif)
    root = tuple(options.scope.split("/"))
    if root not in scopes:
        raise SystemExit(f"FAIL saif_pins: no scope {options.scope} in {options.saif}")

    annotated = 0
    missed = 0
    lines = [line for line in header if not line.startswith("(SAIFILE")]

    def write_scope(path, module_name, indent):
        nonlocal annotated, missed
        module = modules[module_name]
        driven = drivers(module, outputs, modules)
        nets = {}
        for name, durations in scopes.get(path, []):
            nets.setdefault(module.root(name), durations)
        by_instance = {}
        for net, durations in nets.items():
            if net in driven and driven[net] is None:
                continue
            if net in driven:
                instance, pin = driven[net]
                by_instance.setdefault(instance, []).append((pin, durations))
            elif module.directions.get(net.split("[")[0]) == "input" and len(path) == len(root):
                by_instance.setdefault(None, []).append((net, durations))
            elif module.directions.get(net.split("[")[0]) != "input":
                missed += 1
        pad = " " * indent
        ports = by_instance.pop(None, [])
        if ports:
            lines.append(f"{pad}(NET")
            for pin, durations in ports:
                lines.append(f"{pad} ({escape(pin)} {durations})")
                annotated += 1
            lines.append(f"{pad})")
        for instance, rows in by_instance.items():
            lines.append(f"{pad}(INSTANCE {escape(instance)}")
            lines.append(f"{pad} (NET")
            for pin, durations in rows:
                lines.append(f"{pad}  ({escape(pin)} {durations})")
                annotated += 1
            lines.append(f"{pad} )")
            lines.append(f"{pad})")
        for cell, instance, _ in module.instances:
            if cell in modules:
                lines.append(f"{pad}(INSTANCE {escape(instance)}")
                write_scope(path + (instance,), cell, indent + 1)
                lines.append(f"{pad})")

    for depth, name in enumerate(root):
        lines.append(" " * depth + f"(INSTANCE {escape(name)}")
    write_scope(root, options.top, len(root))
    lines.extend(" " * depth + ")" for depth in reversed(range(len(root))))

    with open(options.out, "w") as stream:
        stream.write("(SAIFILE\n" + "\n".join(lines) + "\n)\n")
    print(f"activity of {annotated} driver pins from {options.saif}, {missed} nets without a driver in the netlist")
    if annotated == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Patched copies of the RTL files that an ECO's patch changes, and a design file that names them."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    print(f"FAIL eco_sources: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--design", action="append", required=True, help="a level's design file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patch) as handle:
        files = re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M)
    if not files:
        fail(f"{args.patch} changes no file")

    for name in files:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
        os.makedirs(os.path.join(args.out, os.path.dirname(name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(args.out, name))
    with open(args.patch) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=handle, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        fail(f"{args.patch} does not apply: {result.stderr.strip()}")

    # The copies stand in each design file where the originals stood
    for path in args.design:
        with open(path) as handle:
            design = json.load(handle)
        lists = [design["files"], design["bench"]["files"]]
        for name in files:
            count = sum(names.count(name) for names in lists)
            if count != 1:
                fail(f"{path} names {name} {count} times")
            for names in lists:
                if name in names:
                    names[names.index(name)] = os.path.join(args.out, name)
            print(f"{path}: {name} -> {os.path.join(args.out, name)}")
        with open(os.path.join(args.out, os.path.basename(path)), "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")

if __name__ == "__main__":
    main()

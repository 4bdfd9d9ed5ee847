#!/usr/bin/env python3
"""Hold each SRAM's power in the sign-off's IR analysis to the grade's figure."""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

# Full-rate power of each macro at 1.25 GHz, in mW. The single-port banks'
# figures are the configuration's 2.4 and 0.43 mW at 1.125 GHz scaled by
# 1.25 / 1.125 and rounded up, so that no floor sits below the scaled power.
FLOORS = {"fakeram_256x64": 2.0, "fakeregfile_128x64": 2.67, "fakeram7_128x64": 2.67, "fakeram_32x46": 0.48}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off's output folder of the grade (build/signoff/NAME)")
    parser.add_argument("--counts", required=True, metavar="CELL=COUNT,...",
                        help="instances of each macro that the layout holds")
    parser.add_argument("--figures", help="writes each macro's power as JSON")
    args = parser.parse_args()

    counts = {}
    for entry in args.counts.split(","):
        cell, _, number = entry.partition("=")
        if not cell or not number.isdigit():
            parser.error(f"'{entry}' is not CELL=COUNT")
        counts[cell] = int(number)

    # The power run names each macro's cell; the IR script holds the watts
    # that the drop analysis gives each instance, the configuration's macro
    # power included.
    instances = os.path.join(args.signoff, "power", "instances.tsv")
    script = os.path.join(args.signoff, "ir", "VDD.tcl")
    for path in (instances, script):
        if not os.path.exists(path):
            print(f"macro_power: FAIL could not run: no {path}")
            return 1
    cells = {}
    with open(instances, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if fnmatch.fnmatchcase(row.get("cell") or "", "fake*"):
                cells[row["instance"]] = row["cell"]
    with open(script) as handle:
        match = re.search(r"^set ::so::watts \[list (.*)\]$", handle.read(), re.M)
    if not match:
        print(f"macro_power: FAIL could not run: no instance power in {script}")
        return 1
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        watts[name.replace("\\", "")] = value
    found = {}
    for name, cell in cells.items():
        try:
            found[name] = (cell, 1000.0 * float(watts[name]))
        except (KeyError, ValueError):
            print(f"macro_power: FAIL could not run: no power for {name} in {script}")
            return 1

    failed = False
    for cell in sorted(set(counts) | set(cells.values())):
        if cell not in FLOORS:
            print(f"macro_power: FAIL could not run: no floor for {cell}")
            return 1
        seen = sum(1 for master, _ in found.values() if master == cell)
        if seen != counts.get(cell, 0):
            print(f"macro_power: FAIL could not run: {seen} {cell} in the table, {counts.get(cell, 0)} expected")
            return 1
    for name, (cell, power) in sorted(found.items()):
        ok = power >= FLOORS[cell]
        failed |= not ok
        print(f"{'ok  ' if ok else 'FAIL'}  {name} ({cell}) {power:.3f} mW (at least {FLOORS[cell]} mW)")
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump({name: {"cell": cell, "mw": round(power, 4)} for name, (cell, power) in found.items()},
                      handle, indent=2)
            handle.write("\n")
    print(f"macro_power: {'FAIL' if failed else 'PASS'} {len(found)} macros analysed at their grade's power or above"
          if not failed else "macro_power: FAIL a macro is analysed below its grade's power")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Judge the log of the placed design's checks: every count must be zero."""

import argparse
import re
import sys

# Counts that must be present and zero, and one that must be present and not.
MUST_BE_ZERO = [
    "unconstrained_endpoints",
    "placement_faults",
    "macro_faults",
    "unconnected_supply_pins",
    "supply_net_faults",
]
MUST_BE_POSITIVE = ["macros"]
UNMATCHED = re.compile(r"\[WARNING STA-036\d\]|not found|matches nothing|is empty")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--macros", type=int, required=True, help="macros the design must hold")
    args = parser.parse_args()

    counts = {}
    unmatched = []
    in_sdc = False
    done = False
    with open(args.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FLOW-CHECK-BEGIN sdc"):
                in_sdc = True
            elif line.startswith("FLOW-CHECK-END sdc"):
                in_sdc = False
            elif line.startswith("FLOW-CHECK-DONE"):
                done = True
            elif line.startswith("FLOW-CHECK "):
                _, name, value = line.split()
                counts[name] = int(value)
            elif in_sdc and UNMATCHED.search(line):
                unmatched.append(line)

    failures = []
    if not done:
        failures.append("the check script did not finish")
    for name in MUST_BE_ZERO + MUST_BE_POSITIVE:
        if name not in counts:
            failures.append(f"{name}: no result in the log")
    for name in MUST_BE_ZERO:
        if counts.get(name, 0) != 0:
            failures.append(f"{name}: {counts[name]}")
    if counts.get("macros") != args.macros:
        failures.append(f"macros: {counts.get('macros')} found, {args.macros} expected")
    for line in unmatched:
        failures.append(f"constraint matches nothing: {line}")

    for name in sorted(counts):
        print(f"{name:28} {counts[name]}")
    if failures:
        print("FAILED")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fail a routed stage whose detailed-route report still lists violations."""

import argparse
import collections
import os
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+)$")
LAYER = re.compile(r"bbox = .* on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's violation report of the last iteration")
    parser.add_argument("--log", required=True, help="the routing log, which must show the route's end")
    args = parser.parse_args()

    for path in (args.report, args.log):
        if not os.path.isfile(path):
            print(f"check_route: FAIL no file {path}")
            return 1

    with open(args.log, errors="replace") as handle:
        if not any("Complete detail routing" in line for line in handle):
            print(f"check_route: FAIL {args.log} does not show the end of detailed routing")
            return 1

    counts = collections.Counter()
    kind = None
    with open(args.report, errors="replace") as handle:
        for line in handle:
            match = VIOLATION.match(line.strip())
            if match:
                kind = match.group(1)
                continue
            match = LAYER.search(line)
            if match and kind:
                counts[(kind, match.group(1))] += 1
                kind = None
    if kind:
        print(f"check_route: FAIL {args.report} ends inside a violation")
        return 1

    total = sum(counts.values())
    if total:
        listed = ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in counts.most_common(6))
        print(f"check_route: FAIL {total} violations left after detailed routing: {listed}")
        return 1
    print("check_route: PASS no violation left after detailed routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())

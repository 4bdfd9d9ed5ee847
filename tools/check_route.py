#!/usr/bin/env python3
"""Fail a routed stage whose detailed-route report still lists violations."""

import argparse
import collections
import os
import re
import sys

VIOLATION = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^srcs: (.*)$")
LAYER = re.compile(r"bbox = .* on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's violation report of the last iteration")
    parser.add_argument("--log", required=True, help="the routing log, which must show the route's end")
    parser.add_argument("--held", nargs="*", default=[],
                        help="nets held as special wiring: a violation among these alone is listed, not counted")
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
    held = collections.Counter()
    kind = None
    sources = []
    with open(args.report, errors="replace") as handle:
        for line in handle:
            match = VIOLATION.match(line.strip())
            if match:
                kind = match.group(1)
                sources = []
                continue
            match = SOURCES.match(line.strip())
            if match and kind:
                sources = match.group(1).split()
                continue
            match = LAYER.search(line)
            if match and kind:
                nets = [source[len("net:"):] for source in sources if source.startswith("net:")]
                if args.held and nets and len(nets) == len(sources) and all(net in args.held for net in nets):
                    held[(kind, match.group(1), " ".join(nets))] += 1
                else:
                    counts[(kind, match.group(1))] += 1
                kind = None
    if kind:
        print(f"check_route: FAIL {args.report} ends inside a violation")
        return 1

    for (kind, layer, nets), count in sorted(held.items()):
        print(f"check_route: {count} {kind} on {layer} among held wiring of {nets}, not counted")
    total = sum(counts.values())
    if total:
        listed = ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in counts.most_common(6))
        print(f"check_route: FAIL {total} violations left after detailed routing: {listed}")
        return 1
    print("check_route: PASS no violation left after detailed routing")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""List the nets whose wiring differs between the ECO's start and final DEF.

Each is marked as one that the ECO round touched (its summary lists those)
or as a neighbour that the router moved. Wire length is given by layer.
"""

import argparse
import collections
import json
import re
import sys

from netlist import CheckError, open_text

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_nets(path):
    """The routing text of every regular net, and the DEF's distance unit."""
    nets = {}
    units = None
    in_nets = False
    statement = []
    with open_text(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_nets:
                in_nets = re.match(r"^NETS \d+", line) is not None
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                raise CheckError(f"unparsed net in {path}: {text[:80]}")
            start = text.find("+ ROUTED")
            nets[match.group(1)] = text[start:] if start >= 0 else ""
    if units is None or not nets:
        raise CheckError(f"{path} has no UNITS or NETS section")
    return nets, units


def layer_lengths(routing, units):
    lengths = collections.Counter()
    for part in re.split(r"\+ ROUTED|NEW", routing):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = POINT.findall(part)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
            x, y = nx, ny
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO's final layout")
    parser.add_argument("--summary", required=True, help="the ECO round's summary.txt")
    parser.add_argument("--json", required=True, help="writes the lists and lengths here")
    args = parser.parse_args()

    try:
        before, units = routed_nets(args.start)
        after, _ = routed_nets(args.final)
        touched = set()
        with open_text(args.summary) as handle:
            for line in handle:
                if line.startswith("net "):
                    touched.add(line.split(None, 1)[1].strip())
    except CheckError as error:
        sys.exit(f"eco_nets could not run: {error}")
    if not touched:
        sys.exit(f"eco_nets could not run: {args.summary} lists no net")

    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    neighbours = [name for name in changed if name not in touched]
    lengths = {"before": collections.Counter(), "after": collections.Counter()}
    for name in changed:
        lengths["before"].update(layer_lengths(before.get(name, ""), units))
        lengths["after"].update(layer_lengths(after.get(name, ""), units))
    layers = sorted(set(lengths["before"]) | set(lengths["after"]))
    result = {
        "nets_changed": len(changed),
        "touched_by_round": len(changed) - len(neighbours),
        "neighbours": neighbours,
        "length_um": {layer: [round(lengths["before"][layer], 3), round(lengths["after"][layer], 3)]
                      for layer in layers},
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"{len(changed)} nets wired differently: {result['touched_by_round']} touched by the round, "
          f"{len(neighbours)} neighbours moved by the router")
    for layer in layers:
        print(f"  {layer}: {lengths['before'][layer]:.1f} um before, {lengths['after'][layer]:.1f} um after")
    for name in neighbours:
        print(f"  neighbour {name}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a copy of a placed DEF with one deliberate fault, for the floorplan check."""

import argparse
import re
import sys


def cell_in_keepout(text, box):
    """Moves the first standard cell into the middle of the keep-out."""
    center_x, center_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    pattern = re.compile(r"(^    - \S+ (?!TAPCELL|fake)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{center_x} {center_y}{match.group(4)}", text, count=1)


def sram_mirrored(text, box):
    """Turns the first matcher SRAM so that its pins face east."""
    pattern = re.compile(r"(^    - \S+ fakeram_256x64 .*?\+ \w+ \( -?\d+ -?\d+ \) )N( ;)", re.M)
    return pattern.sub(r"\1FN\2", text, count=1)


def symbol_pin_west(text, box):
    """Moves lane 0's first bit to the west edge."""
    pattern = re.compile(r"(- sym_data\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    return pattern.sub(lambda match: f"{match.group(1)}0{match.group(3)}", text, count=1)


def chain_cut(text, box):
    """Takes the scan input off one flop, which breaks its chain."""
    pattern = re.compile(r"(^    - \S+ [^;]*?)\( \S+ SI \)", re.M)
    return pattern.sub(r"\1", text, count=1)


MUTATIONS = {
    "cell-in-keepout": cell_in_keepout,
    "sram-mirrored": sram_mirrored,
    "symbol-pin-west": symbol_pin_west,
    "chain-cut": chain_cut,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    blockage = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not blockage:
        sys.exit(f"{args.source}: no placement blockage")
    mutated = MUTATIONS[args.mutation](text, [int(value) for value in blockage.groups()])
    if mutated == text:
        sys.exit(f"{args.source}: the mutation {args.mutation} found nothing to change")
    with open(args.target, "w") as handle:
        handle.write(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Copy a GDS with one fault planted, for the bad input of the mask comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=["m6-shape-added"])
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"no cell {args.top} in {args.source}")
        return 1
    # A 2 um stretch of M6 (GDS 60/0) at the die's centre.
    layer = layout.layer(60, 0)
    box = cell.bbox()
    x, y = box.center().x, box.center().y
    cell.shapes(layer).insert(db.Box(x, y, x + round(2.0 / layout.dbu), y + round(0.032 / layout.dbu)))
    layout.write(args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())

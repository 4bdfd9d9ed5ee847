#!/usr/bin/env python3
"""Masks changed between two GDS files of one block, layer by layer, and the held layers unchanged."""

import argparse
import json
import os
import re
import sys

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout",
                                "asap7.lyp")
HELD = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+([^<]*?)\s*</name>", handle.read()):
            names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), match.group(4))
    if not names:
        raise ValueError(f"no layer names in {path}")
    return names


def regions(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path} has no cell {top}")
    found = {"dbu": layout.dbu}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        found[(info.layer, info.datatype)] = region
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", help="figures out")
    args = parser.parse_args()

    try:
        names = layer_names(LAYER_PROPERTIES)
        before = regions(args.before, args.top)
        after = regions(args.after, args.top)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL could not run: {error}")
        return 1

    scale = before.pop("dbu") ** 2
    after.pop("dbu")
    rows = []
    for key in sorted(set(before) | set(after)):
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        added = new - old
        removed = old - new
        name, purpose = names.get(key, (f"{key[0]}/{key[1]}", ""))
        rows.append({"layer": name, "purpose": purpose, "gds": f"{key[0]}/{key[1]}",
                     "changed": not (added.is_empty() and removed.is_empty()),
                     "added_um2": added.area() * scale, "removed_um2": removed.area() * scale,
                     "polygons_before": old.count(), "polygons_after": new.count()})
    if not rows:
        print("FAIL could not run: no shapes in either GDS")
        return 1

    failed = False
    for row in rows:
        state = "changed" if row["changed"] else "unchanged"
        held = row["layer"] in HELD and row["changed"]
        failed |= held
        print(f"{'FAIL' if held else 'ok  '}  {row['layer']:6s} {row['purpose']:9s} {row['gds']:7s} {state:9s} "
              f"+{row['added_um2']:.4f} -{row['removed_um2']:.4f} um2")
    changed = sorted({row["layer"] for row in rows if row["changed"]})
    print(f"masks changed: {', '.join(changed) if changed else 'none'}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"layers": rows, "changed": changed}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

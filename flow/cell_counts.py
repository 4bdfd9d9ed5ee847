#!/usr/bin/env python3
"""Count the cells, area, flops, macros and Vt mix of a flat netlist by unit."""

import argparse
import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef_dir)
    units = collections.defaultdict(lambda: collections.Counter())
    unknown = set()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            if cell not in sizes:
                unknown.add(cell)
                continue
            counter = units[unit_of(name)]
            counter["cells"] += 1
            if cell.startswith("fake"):
                counter["macro_area"] += sizes[cell]
            else:
                counter["area"] += sizes[cell]
            if SEQUENTIAL.match(cell) and not cell.startswith("ICG"):
                counter["flops"] += 1
            if cell.endswith("_SL"):
                counter["slvt"] += 1
            if cell.startswith("fake"):
                counter["macros"] += 1
    if unknown:
        sys.exit(f"cells without a LEF size: {' '.join(sorted(unknown))}")
    if not units:
        sys.exit(f"no cell instances found in {args.netlist}")

    total = collections.Counter()
    for counter in units.values():
        total.update(counter)
    rows = sorted(units.items(), key=lambda item: -item[1]["cells"])

    with open(args.csv, "w") as handle:
        handle.write("unit,cells,flops,cell_area_um2,macros,macro_area_um2,slvt_cells\n")
        for unit, counter in rows + [("total", total)]:
            handle.write(f"{unit},{counter['cells']},{counter['flops']},{counter['area']:.1f},"
                         f"{counter['macros']},{counter['macro_area']:.1f},{counter['slvt']}\n")

    header = ("Unit", "Cells", "Flops", "Cell area (um2)", "Macros")
    lines = [header] + [(unit, str(c["cells"]), str(c["flops"]), f"{c['area']:.0f}", str(c["macros"]))
                        for unit, c in rows]
    lines.append(("Total", str(total["cells"]), str(total["flops"]), f"{total['area']:.0f}", str(total["macros"])))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(args.rst, "w") as handle:
        handle.write(rule + "\n")
        handle.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for line in lines[1:]:
            handle.write("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
        handle.write(rule + "\n")

    share = 100.0 * total["slvt"] / total["cells"]
    print(f"{total['cells']} cells, {total['flops']} flops, {total['area']:.0f} um2 of cells and "
          f"{total['macro_area']:.0f} um2 of macros, SLVT {share:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

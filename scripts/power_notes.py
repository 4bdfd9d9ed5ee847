#!/usr/bin/env python3
"""Standard-cell power of each speed grade for the hand-off, from the grades' own power checks."""

import argparse
import json
import os
import sys

# Label, period of clk in ps and bench period in ns of each grade.
GRADES = {"1125": ("1.125 GHz", 888.889, 0.888889), "1250": ("1.25 GHz", 800.0, 0.8)}


def read_grade(grade, path, layout):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  grade {grade}: no power figures at {path}; run make own-checks GRADE={grade}")
    if layout and os.path.getmtime(path) < os.path.getmtime(layout):
        raise SystemExit(f"FAIL  grade {grade}: {path} is older than {layout}")
    with open(path) as handle:
        record = json.load(handle)
    figures = record.get("figures", {})
    missing = [key for key in ("power_full_mw", "power_idle_ratio", "power_half_ratio") if key not in figures]
    if missing:
        raise SystemExit(f"FAIL  grade {grade}: {path} lacks {' '.join(missing)} (verdict {record.get('verdict')})")
    period = figures.get("bench_period_ns")
    if period is None or abs(period - GRADES[grade][2]) > 1e-6:
        raise SystemExit(f"FAIL  grade {grade}: {path} comes from bench runs at {period} ns, "
                         f"not {GRADES[grade][2]:g} ns")
    return record["verdict"], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="GRADE=PATH of each grade's power_ratios.json")
    parser.add_argument("--def", dest="layout", help="the final DEF, which no figures may be older than")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for entry in args.figures:
        grade, _, path = entry.partition("=")
        if grade not in GRADES:
            raise SystemExit(f"FAIL  no grade {grade}; the grades are {' '.join(GRADES)}")
        verdict, figures = read_grade(grade, path, args.layout)
        label, period_ps, _ = GRADES[grade]
        rows.append([label, f"{period_ps:g} ps", f"{figures['power_full_mw']:.3f}",
                     f"{100 * figures['power_idle_ratio']:.1f}", f"{100 * figures['power_half_ratio']:.1f}", verdict])

    header = ["Grade", "Period of clk", "Full load (mW)", "Idle (%)", "Half duty (%)", "Check"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    text = ["Standard-cell power", "===================", "",
            "The block's standard cells at the typical corner, over the bench's full-load, idle and half-duty",
            "windows on the final layout, with the macros left out. Idle and half duty are given as shares of",
            "full load. Each grade's bench and constraints run at its own period.", "",
            rule, line(header), rule] + [line(row) for row in rows] + [rule]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text[7:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

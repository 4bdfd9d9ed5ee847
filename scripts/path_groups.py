#!/usr/bin/env python3
"""Group a stage's worst setup paths by the unit that they cross, worst slack first."""

import argparse
import csv
import fnmatch
import sys

# UNITS
# The first group whose start and end patterns both match takes a path.
GROUPS = [
    ("payload clock gates", ["*"], ["u_ingress.*/ENA", "u_ingress.*.u_icg/ENA"]),
    ("valid to clock gates", ["*"], ["*/ENA"]),
    ("gearbox to chunk register", ["u_gearbox.*"], ["g_matcher*.chunk_q*"]),
    ("chunk register to SRAM address", ["g_matcher*.chunk_q*"], ["g_matcher*u_ram*"]),
    ("SRAM to label register", ["g_matcher*u_ram*"], ["*"]),
    ("accumulator update", ["*"], ["u_parity.g_accumulator*"]),
    ("CSR read data", ["*"], ["u_csr.resp_rdata_q*", "u_csr.resp_error_q*"]),
    ("AXI4-Lite ports and ctrl_clk logic", ["s_axil_*", "u_axil.*", "u_ctrl_reset*"], ["*"]),
    ("AXI4-Lite ports and ctrl_clk logic", ["*"], ["s_axil_*", "u_axil.*"]),
    ("payload input", ["s_axis_*"], ["*"]),
    ("payload ready", ["*"], ["s_axis_tready"]),
    ("symbol output", ["*"], ["sym_*"]),
    ("parity hold to mapper", ["u_parity.*"], ["u_mapper.*"]),
    ("gearbox", ["u_gearbox.*"], ["u_gearbox.*"]),
    ("matcher", ["g_matcher*"], ["g_matcher*"]),
    ("systematic buffer", ["*"], ["u_sysbuf.*"]),
    ("mapper", ["*"], ["u_mapper.*"]),
    ("CSR and table writes", ["u_csr.*"], ["*"]),
    ("resets", ["u_core_reset*", "rst_n", "ctrl_rst_n"], ["*"]),
]


def group_of(start, end):
    for name, starts, ends in GROUPS:
        if any(fnmatch.fnmatchcase(start, pattern) for pattern in starts) and \
           any(fnmatch.fnmatchcase(end, pattern) for pattern in ends):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="worst_paths.csv of a stage (slack_ps, startpoint, endpoint)")
    parser.add_argument("--below", type=float, default=100.0, help="count the endpoints under this slack in ps")
    parser.add_argument("--out", help="writes the table as CSV")
    args = parser.parse_args()

    groups = {}
    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{args.paths}: no paths")
    for row in rows:
        try:
            slack = float(row["slack_ps"])
            start, end = row["startpoint"], row["endpoint"]
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{args.paths}: unreadable row {row}")
        name = group_of(start, end)
        worst, count, example = groups.get(name, (None, 0, None))
        if worst is None or slack < worst:
            worst, example = slack, f"{start} -> {end}"
        groups[name] = (worst, count + (slack < args.below), example)

    table = sorted(groups.items(), key=lambda item: item[1][0])
    print(f"{'group':38} {'worst ps':>9} {'under ' + format(args.below, 'g'):>9}  worst path")
    for name, (worst, count, example) in table:
        print(f"{name:38} {worst:9.1f} {count:9d}  {example}")
    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "worst_slack_ps", f"endpoints_under_{args.below:g}_ps", "worst_path"])
            for name, (worst, count, example) in table:
                writer.writerow([name, f"{worst:.1f}", count, example])


if __name__ == "__main__":
    main()

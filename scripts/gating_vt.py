#!/usr/bin/env python3
"""Count the flops behind clock gates in the netlist and the SLVT cells in the layout."""

import argparse
import sys

import figures
import netlist
from netlist import CheckError

NAME = "gating_vt"
CLOCK_THROUGH = ("BUF", "HB", "CKBUF", "INV", "CKINV")


def clock_source(design, drivers, flop):
    """What a flop's clock pin is reached through: a clock gate, a port or other logic."""
    net = design.pin_net(flop, "CLK")
    for _ in range(256):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return "undriven" if not sources else "several drivers", net
        instance, pin = sources[0]
        if instance == "PIN":
            return "port", pin
        master = design.instances[instance][0]
        if master.startswith("ICG"):
            return "gate", instance
        if master.startswith(CLOCK_THROUGH):
            net = design.pin_net(instance, "A")
            continue
        return "logic", instance
    return "loop", net


def gating(design, cells):
    drivers, _ = design.connectivity(cells)
    flops = sorted(name for name, (master, _) in design.instances.items() if master.startswith(("SDF", "DFF")))
    if not flops:
        raise CheckError(f"no flop in {design.path}")
    kinds = {}
    examples = {}
    for flop in flops:
        kind, where = clock_source(design, drivers, flop)
        kinds[kind] = kinds.get(kind, 0) + 1
        examples.setdefault(kind, f"{flop} from {where}")
    return flops, kinds, examples


def vt_mix(components, cells):
    counts = {}
    skipped = {"macro": 0, "fill, tap and decap": 0}
    unknown = []
    for name, (master, _) in components.items():
        cell = cells.get(master)
        if cell is not None and cell.cell_class.startswith("BLOCK"):
            skipped["macro"] += 1
            continue
        if netlist.PHYSICAL_ONLY.match(master):
            skipped["fill, tap and decap"] += 1
            continue
        vt = netlist.vt_of(master)
        if vt is None:
            unknown.append(master)
            continue
        counts[vt] = counts.get(vt, 0) + 1
    if unknown:
        raise CheckError(f"{len(unknown)} cells of no known Vt, such as {unknown[0]}")
    if not counts:
        raise CheckError("no standard cell to count")
    return counts, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final/witherite_psm.v")
    parser.add_argument("--def", dest="layout", default="build/flow/final/witherite_psm.def",
                        help="the layout whose cells are counted by Vt")
    parser.add_argument("--min-gated", type=float, default=0.90)
    parser.add_argument("--max-slvt", type=float, default=0.25)
    parser.add_argument("--figures", default="build/own/gating_vt.json")
    args = parser.parse_args()

    def body():
        cells = netlist.read_lefs(netlist.CELL_LEFS + netlist.MACRO_LEFS)
        design = netlist.Netlist(args.netlist)
        flops, kinds, examples = gating(design, cells)
        gated = kinds.get("gate", 0)
        gated_share = gated / len(flops)

        components, _ = netlist.def_components(args.layout)
        counts, skipped = vt_mix(components, cells)
        total = sum(counts.values())
        slvt_share = counts.get("SL", 0) / total

        gated_ok = gated_share >= args.min_gated
        slvt_ok = slvt_share <= args.max_slvt
        notes = [f"{count} flops clocked through {kind}, such as {examples[kind]}"
                 for kind, count in sorted(kinds.items()) if kind != "gate"]
        notes.append(f"Vt counted over {total} standard cells of the layout, tree, repair and tie cells included; "
                     f"left out: {skipped['macro']} macros, {skipped['fill, tap and decap']} fill, tap and decap cells")
        figures.write_figures(args.figures, NAME, gated_ok and slvt_ok, {
            "netlist": args.netlist, "def": args.layout,
            "flops": len(flops), "flops_behind_clock_gates": gated, "clock_gated_share": round(gated_share, 4),
            "clock_gated_share_min": args.min_gated, "flops_by_clock_source": kinds,
            "standard_cells": total, "cells_by_vt": {"SLVT": counts.get("SL", 0), "LVT": counts.get("L", 0),
                                                     "RVT": counts.get("R", 0), "SRAM": counts.get("SRAM", 0)},
            "slvt_share": round(slvt_share, 4), "slvt_share_max": args.max_slvt,
            "left_out": skipped}, notes)
        for note in notes:
            print(f"  {note}")
        figures.verdict("clock_gated_share", gated_ok,
                        f"{100 * gated_share:.1f}% of {len(flops)} flops behind clock gates "
                        f"(at least {100 * args.min_gated:.0f}%)")
        figures.verdict("slvt_share", slvt_ok,
                        f"{100 * slvt_share:.1f}% of {total} standard cells SLVT "
                        f"(at most {100 * args.max_slvt:.0f}%, fill, tap and decap left out)")
        return figures.verdict(NAME, gated_ok and slvt_ok, "clock gating and Vt mix")

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Figures of the final layout with and without its spare cells."""

import argparse
import glob
import json
import os
import re
import sys

import check_floorplan as floorplan
import figures
import gating_vt
import netlist
import power_breakdown
from netlist import CheckError

NAME = "spare_figures"
FLOP = ("SDF", "DFF")


class LayoutView:
    """The layout's cells and nets in the shape that the gating count reads."""

    def __init__(self, layout, links):
        self.instances = {name: (master, None) for name, (master, _) in layout.components.items()}
        self.links = links

    def pin_net(self, instance, pin):
        return self.links.pins_of.get((instance, pin))


def clock_drivers(layout, cells):
    """Every driver of each net, input ports included, as the gating count expects them."""
    directions = dict(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION (\w+)", floorplan.Def.section(layout.text, "PINS"),
                                 re.M))
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if directions.get(pin) == "INPUT":
                    drivers.setdefault(net, []).append(("PIN", pin))
            elif cells[layout.components[component][0]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append((component, pin))
    return drivers


def both(value_with, value_without, digits=None):
    if digits is not None:
        value_with, value_without = float(f"{value_with:.{digits}g}"), float(f"{value_without:.{digits}g}")
    return {"with": value_with, "without": value_without}


def layout_figures(layout, cells, links, spares):
    kinds = {"standard": [], "macro": []}
    unknown = set()
    for name, (master, _) in layout.components.items():
        if master not in cells:
            unknown.add(master)
        elif cells[master].get("class", "").startswith("BLOCK"):
            kinds["macro"].append(name)
        elif not netlist.PHYSICAL_ONLY.match(master):
            kinds["standard"].append(name)
    if unknown:
        raise CheckError(f"{len(unknown)} masters have no LEF view, such as {sorted(unknown)[0]}")

    def area(names):
        return sum(cells[layout.components[name][0]]["width"] * cells[layout.components[name][0]]["height"]
                   for name in names)

    core = floorplan.core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    standard = kinds["standard"]
    kept = [name for name in standard if name not in spares]
    macro_area = area(kinds["macro"])

    flops = [name for name in standard if layout.components[name][0].startswith(FLOP)]
    design = LayoutView(layout, links)
    drivers = clock_drivers(layout, cells)
    gated = {flop for flop in flops if gating_vt.clock_source(design, drivers, flop)[0] == "gate"}
    flops_kept = [flop for flop in flops if flop not in spares]
    gated_kept = [flop for flop in flops_kept if flop in gated]

    chains = floorplan.scan_chains(layout, links)
    if not chains:
        raise CheckError("no scan chain traced from scan_in[0]")
    broken = [index for index, (order, reaches_out) in enumerate(chains) if not order or not reaches_out]
    if broken:
        raise CheckError(f"chain {broken[0]} does not reach its scan_out, so its length is unknown")

    return {
        "standard_cells": both(len(standard), len(kept)),
        "standard_cell_area_um2": both(area(standard), area(kept), 7),
        "core_area_um2": round(core_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization": both((area(standard) + macro_area) / core_area, (area(kept) + macro_area) / core_area, 5),
        "flops": both(len(flops), len(flops_kept)),
        "gated_flops": both(len(gated), len(gated_kept)),
        "gated_share": both(len(gated) / len(flops), len(gated_kept) / len(flops_kept), 5),
        "scan_chain_lengths": {str(index): both(len(order), sum(1 for flop in order if flop not in spares))
                               for index, (order, _) in enumerate(chains)},
    }


def power_figures(path, layout, cells, spares):
    """Leakage and total power in mW over the power check's cells, with and without the spares."""
    table = power_breakdown.read_table(path)
    logic = {name.replace("\\", ""): master for name, (master, _) in layout.components.items()
             if master in cells and not netlist.PHYSICAL_ONLY.match(master)}
    missing = [name for name in logic if name not in table]
    extra = [name for name in table if name not in logic]
    other = [name for name in logic if name in table and table[name][0] != logic[name]]
    if missing or extra or other:
        example = (missing or extra or other)[0]
        raise CheckError(f"{path} is not of this layout: {len(missing)} cells lack a row, {len(extra)} rows name no "
                         f"cell of the layout, {len(other)} rows give another cell (such as {example})")
    spare_names = {name.replace("\\", "") for name in spares}
    result = {}
    for label, macros in (("standard_cell", False), ("all_cell", True)):
        rows = [(name, values) for name, (master, values) in table.items()
                if macros or not cells[master].get("class", "").startswith("BLOCK")]
        for key in ("leakage", "total"):
            value_with = sum(values[f"{key}_w"] for _, values in rows)
            value_without = sum(values[f"{key}_w"] for name, values in rows if name not in spare_names)
            result[f"{label}_{key}_mw"] = both(1e3 * value_with, 1e3 * value_without, 6)
    return result


def gating_check_figures(path, layout_flops, spare_flops, spare_gated):
    """The gating check's netlist count, and the same less the spare flops."""
    try:
        with open(path) as handle:
            record = json.load(handle)
    except OSError:
        raise CheckError(f"no file {path}")
    except ValueError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    values = record.get("figures", {}) if isinstance(record, dict) else {}
    if not isinstance(values.get("flops"), int) or not isinstance(values.get("flops_behind_clock_gates"), int):
        raise CheckError(f"{path} lacks the figures flops and flops_behind_clock_gates")
    flops, gated = values["flops"], values["flops_behind_clock_gates"]
    if flops != layout_flops:
        raise CheckError(f"{path} counts {flops} flops and the layout holds {layout_flops}, so it is not of this layout")
    return {"gating_check_flops": both(flops, flops - spare_flops),
            "gating_check_gated_share": both(gated / flops, (gated - spare_gated) / (flops - spare_flops), 5)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/final/witherite_psm.def")
    parser.add_argument("--lef-dir", default=os.path.join(netlist.ASAP7, "lef"))
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--instances", help="power of each cell, as the power check writes it")
    parser.add_argument("--gating", help="figures of the gating check")
    parser.add_argument("--figures", default="build/own/spare_figures.json")
    args = parser.parse_args()

    def body():
        for path in [args.layout, args.settings] + [path for path in (args.instances, args.gating) if path]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        settings = floorplan.flow_settings(args.settings)
        if "SPARE_PREFIX" not in settings:
            raise CheckError(f"{args.settings} sets no SPARE_PREFIX")
        prefix = settings["SPARE_PREFIX"]
        cells = floorplan.read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
        if not cells:
            raise CheckError(f"no LEF in {args.lef_dir}")
        try:
            layout = floorplan.Def(args.layout)
        except (AttributeError, ValueError) as error:
            raise CheckError(f"{args.layout} is not a readable DEF ({error})")
        spares = {name for name in layout.components if name.startswith(prefix)}
        if not spares:
            raise CheckError(f"{args.layout} holds no spare cell (no name begins with {prefix})")

        links = floorplan.Links(layout, cells)
        result = {"def": args.layout, "spare_cells": len(spares)}
        result.update(layout_figures(layout, cells, links, spares))
        notes = ["utilization is standard cells and macros over the core area, with fill, tap and decap left out"]
        if args.instances:
            result["instances"] = args.instances
            result.update(power_figures(args.instances, layout, cells, spares))
            notes.append("power without the spares is the same table less the spare cells' rows")
        else:
            notes.append("no power table given, so no power figures")
        if args.gating:
            spare_flops = result["flops"]["with"] - result["flops"]["without"]
            spare_gated = result["gated_flops"]["with"] - result["gated_flops"]["without"]
            result["gating"] = args.gating
            result.update(gating_check_figures(args.gating, result["flops"]["with"], spare_flops, spare_gated))

        print(f"{'':32s} {'with':>12s} {'without':>12s}")
        for key, value in result.items():
            if isinstance(value, dict) and set(value) == {"with", "without"}:
                print(f"{key:32s} {value['with']:>12} {value['without']:>12}")
        chains = result["scan_chain_lengths"]
        for index, value in chains.items():
            print(f"{'scan chain ' + index:32s} {value['with']:>12} {value['without']:>12}")
        for note in notes:
            print(f"  {note}")
        figures.write_figures(args.figures, NAME, True, result, notes)
        return figures.verdict(NAME, True, f"{len(spares)} spare cells, {result['flops']['with']} flops with them and "
                                           f"{result['flops']['without']} without, {len(chains)} chains")

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

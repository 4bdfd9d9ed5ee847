#!/usr/bin/env python3
"""Utilization of the layout, and insertion and skew of both clock trees at the slow and fast corners."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import figures
import netlist
from netlist import ASAP7, CheckError

NAME = "clock_trees"
CLOCKS = ("clk", "ctrl_clk")
CORNERS = ("SS", "FF")
CROSSING = ["u_axil.req_toggle_q*", "u_axil.u_resp_sync.*", "u_csr.resp_toggle_q*", "u_csr.u_req_sync.*"]


def corner_libraries(corner):
    folder = os.path.join(ASAP7, "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {corner} Liberty for {group} {vt} under {folder}")
            libraries.append(found[0])
    # The macros have one typical view, which serves at both corners.
    return libraries + netlist.MACRO_LIBS


# UTILIZATION


def utilization(path, cells):
    components, units = netlist.def_components(path)
    with netlist.open_text(path) as handle:
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", handle.read(), re.M)
    if not rows:
        raise CheckError(f"{path} has no rows")
    site_height = cells["TAPCELL_ASAP7_75t_R"].height if "TAPCELL_ASAP7_75t_R" in cells else 0.27
    west = min(int(row[0]) for row in rows) / units
    south = min(int(row[1]) for row in rows) / units
    east = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / units
    north = max(int(row[1]) for row in rows) / units + site_height
    core = (east - west) * (north - south)
    standard = macro = 0.0
    for master, _ in components.values():
        if netlist.PHYSICAL_ONLY.match(master):
            continue
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"no LEF view of {master}")
        if cell.cell_class.startswith("BLOCK"):
            macro += cell.width * cell.height
        else:
            standard += cell.width * cell.height
    return {"core_um2": round(core, 1), "standard_cell_um2": round(standard, 1), "macro_um2": round(macro, 1),
            "utilization": round((standard + macro) / core, 4)}


# TIMER RUNS


def corner_run(args, corner, spef, work):
    lefs = [netlist.TECH_LEF] + netlist.CELL_LEFS + netlist.MACRO_LEFS
    environment = dict(os.environ, OWN_LEFS=" ".join(lefs), OWN_LIBS=" ".join(corner_libraries(corner)),
                       OWN_DEF=os.path.abspath(args.layout), OWN_SDC=os.path.abspath(args.sdc),
                       OWN_SPEF=os.path.abspath(spef) if spef else "",
                       OWN_SET_RC=os.path.join(ASAP7, "setRC.tcl"))
    log = os.path.join(work, f"{corner}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_trees.tcl")
    code, text, _ = figures.run(["openroad", "-exit", "-no_init", script], log, args.timeout, env=environment)
    if code != 0 or "OWN DONE" not in text:
        raise CheckError(f"the {corner} timing run ended with exit {code} before its end (log {log})")
    sinks = {clock: {} for clock in CLOCKS}
    for clock, pin, late, early in re.findall(r"^OWN SINK (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        try:
            arrival = (float(late), float(early))
        except ValueError:
            arrival = (math.inf, math.inf)
        if not all(math.isfinite(value) for value in arrival):
            raise CheckError(f"the {corner} run gave no arrival at {pin} ({late}, {early}); is the clock unpropagated?")
        sinks[clock][pin] = arrival
    port_registers = set(re.findall(r"^OWN PORT_REGISTER (\S+)$", text, re.M))
    unread = len(set(re.findall(r"STA-1650\].* net (\S+) not found", text)))
    for clock in CLOCKS:
        if not sinks[clock]:
            raise CheckError(f"the {corner} run found no register on {clock}")
    return sinks, port_registers, unread


def statistics(values):
    return {"min_ps": round(min(values), 1), "max_ps": round(max(values), 1),
            "mean_ps": round(sum(values) / len(values), 1), "skew_ps": round(max(values) - min(values), 1),
            "count": len(values)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/final/witherite_psm.def")
    parser.add_argument("--floorplan", default="build/flow/scan_insert/witherite_psm.def",
                        help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--spef", help="parasitics of the layout; by default extracted from the DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--max-insertion", type=float, default=300.0, help="ps at the slow corner")
    parser.add_argument("--crossing", nargs="*", default=CROSSING, help="instance patterns of the crossing registers")
    parser.add_argument("--work", default="build/own/clock_trees")
    parser.add_argument("--figures", default="build/own/clock_trees.json")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    def body():
        for path in (args.layout, args.floorplan, args.sdc):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(args.work, exist_ok=True)
        cells = netlist.read_lefs(netlist.CELL_LEFS + netlist.MACRO_LEFS)
        notes = []

        # UTILIZATION, AT THE START AND NOW
        start = utilization(args.floorplan, cells)
        final = utilization(args.layout, cells)

        # PARASITICS
        spef = args.spef
        if spef and not os.path.isfile(spef):
            raise CheckError(f"no file {spef}")
        if not spef and netlist.has_signal_wires(args.layout):
            spef = os.path.join(args.work, "witherite_psm.spef")
            environment = dict(os.environ, OWN_LEFS=" ".join([netlist.TECH_LEF] + netlist.CELL_LEFS + netlist.MACRO_LEFS),
                               OWN_DEF=os.path.abspath(args.layout), OWN_NETLIST_OUT="",
                               OWN_SPEF_OUT=os.path.abspath(spef),
                               OWN_RCX_RULES=os.path.join(ASAP7, "rcx_patterns.rules"))
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_prepare.tcl")
            log = os.path.join(args.work, "extract.log")
            code, _, _ = figures.run(["openroad", "-exit", "-no_init", script], log, args.timeout, env=environment)
            if code != 0 or not os.path.isfile(spef):
                raise CheckError(f"the extraction ended with exit {code} (log {log})")
        if not spef:
            notes.append("the layout has no signal wires, so the wires are estimated from the placement")

        # ARRIVALS AT BOTH CORNERS
        with ThreadPoolExecutor(max_workers=2) as pool:
            runs = dict(zip(CORNERS, pool.map(lambda corner: corner_run(args, corner, spef, args.work), CORNERS)))

        trees = {}
        crossing = {}
        insertion_ok = True
        unread = max(run[2] for run in runs.values())
        if unread:
            with open(spef) as handle:
                nets = sum(1 for line in handle if line.startswith("*D_NET "))
            notes.append(f"{unread} nets of the SPEF were not found in the layout by the timer")
            if nets and unread > 0.01 * nets:
                raise CheckError(f"{unread} of {nets} nets of the SPEF were not found in the layout")
        for corner, (sinks, port_registers, _) in runs.items():
            for clock in CLOCKS:
                late = [value[0] for value in sinks[clock].values()]
                record = statistics(late)
                flops = {pin: value for pin, value in sinks[clock].items() if pin.endswith("/CLK")}
                record["flops"] = statistics([value[0] for value in flops.values()]) if flops else None
                ports = [value[0] for pin, value in sinks[clock].items() if pin.rsplit("/", 1)[0] in port_registers]
                if ports:
                    worst = max(abs(value - record["mean_ps"]) for value in ports)
                    record["port_registers"] = {"count": len(ports), "largest_offset_from_mean_ps": round(worst, 1)}
                trees[f"{clock}_{corner}"] = record
                if corner == "SS" and record["max_ps"] > args.max_insertion:
                    insertion_ok = False
                matched = {pin: value[0] for pin, value in sinks[clock].items()
                           if any(fnmatch.fnmatchcase(pin.rsplit("/", 1)[0], pattern) for pattern in args.crossing)}
                if not matched:
                    raise CheckError(f"no crossing register on {clock} matches {' '.join(args.crossing)}")
                crossing.setdefault(corner, {})[clock] = {
                    "registers": {pin.rsplit("/", 1)[0]: round(value, 1) for pin, value in sorted(matched.items())},
                    "mean_ps": round(sum(matched.values()) / len(matched), 1)}
            crossing[corner]["ctrl_clk_minus_clk_ps"] = round(
                crossing[corner]["ctrl_clk"]["mean_ps"] - crossing[corner]["clk"]["mean_ps"], 1)

        notes.append("arrivals at the register clock pins with propagated clocks, without the SDC's derates")
        notes.append("registers on port paths within 30 ps of the mean arrival are judged by the sign-off's "
                     "clock check; their offsets are given here only")
        passed = insertion_ok
        figures.write_figures(args.figures, NAME, passed, {
            "def": args.layout, "spef": spef or "placement estimate",
            "utilization_floorplan": start["utilization"], "utilization_final": final["utilization"],
            "utilization_detail": {"floorplan": start, "final": final,
                                   "counted": "standard cells and macros over the core rows; taps, fill and decap "
                                              "left out"},
            "insertion_max_ps": args.max_insertion, "trees": trees, "crossing": crossing}, notes)
        for note in notes:
            print(f"  {note}")
        print(f"  utilization {100 * start['utilization']:.1f}% at the floorplan, "
              f"{100 * final['utilization']:.1f}% now (cells and macros over the core)")
        for key, record in trees.items():
            ports = record.get("port_registers")
            print(f"  {key}: insertion {record['min_ps']:.0f} to {record['max_ps']:.0f} ps, mean {record['mean_ps']:.0f}, "
                  f"skew {record['skew_ps']:.0f} ps over {record['count']} sinks"
                  + (f"; port registers up to {ports['largest_offset_from_mean_ps']:.0f} ps from the mean" if ports else ""))
        for corner, record in crossing.items():
            print(f"  crossing registers at {corner}: clk {record['clk']['mean_ps']:.0f} ps, "
                  f"ctrl_clk {record['ctrl_clk']['mean_ps']:.0f} ps, difference {record['ctrl_clk_minus_clk_ps']:+.0f} ps")
        worst = max(trees[f"{clock}_SS"]["max_ps"] for clock in CLOCKS)
        return figures.verdict(NAME, passed, f"largest insertion at SS {worst:.1f} ps (at most {args.max_insertion:.0f}), "
                               f"skew {trees['clk_SS']['skew_ps']:.1f} ps on clk and "
                               f"{trees['ctrl_clk_SS']['skew_ps']:.1f} ps on ctrl_clk")

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check in a four-state simulation from power-up that the control outputs and the macro enables are known and at rest
from the edges that the interface note gives, and that sym_data reads zeros whenever sym_valid is low."""

import argparse
import json
import os
import re
import sys

import figures
import netlist
from netlist import CheckError

NAME = "x_check"
OUTPUTS = ["s_axis_tready", "sym_valid", "s_axil_awready", "s_axil_wready", "s_axil_arready",
           "s_axil_bvalid", "s_axil_rvalid", "s_axil_bresp", "s_axil_rresp"]
ZERO_OUTPUTS = ["sym_data"]


def kit_macros(path):
    """Instance names of the kit's macros (fake*) in the netlist."""
    with netlist.open_text(path) as handle:
        return re.findall(r"^\s*fake\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", handle.read(), re.M)


def simulate(label, sources, args, models, defines, macro_count):
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for define in defines:
            handle.write(f"-D {define}\n")
        for path in [args.bench] + sources + args.models:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"-v {os.path.abspath(models)}\n")

    # Every cell and register starts unknown. The macros' models assert on
    # unknown controls in the first clk edges, so assertions are left out;
    # the bench's watchers judge the outputs and the macro enables.
    log = os.path.join(work, "simulation.log")
    code, text, seconds = figures.run(
        [sys.executable, args.simulator, "--top", "x_check_tb", "--files", files, "--no-assertions",
         f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}"], log, args.timeout)
    done = re.search(r"^XCHECK DONE (\d+) cycles checked", text, re.M)
    if code != 0 or not done:
        raise CheckError(f"the {label} simulation ended with exit {code} before XCHECK DONE (log {log})")
    results = {}
    for output in OUTPUTS + ZERO_OUTPUTS:
        results[output] = verdict(text, re.escape(output), output, label, log)
    macros = re.findall(r"^XCHECK macro (\S+) enables", text, re.M)
    if len(macros) != macro_count or len(set(macros)) != macro_count:
        raise CheckError(f"the {label} simulation reported {len(set(macros))} macros, not {macro_count} (log {log})")
    for macro in macros:
        results[f"macro {macro}"] = verdict(text, "macro " + re.escape(macro) + " enables", macro, label, log)
    # A bench that reads STATUS after the idle window reports the read data.
    status = re.search(r"^XCHECK STATUS read(?: data (known|unknown): (\S+), response (\S+)|: (.+?))\s*$", text, re.M)
    if status:
        known = status.group(1) == "known"
        results["STATUS read"] = {"unknown_cycles": 0 if known else 1, "read": status.group(2) or status.group(4),
                                  "response": status.group(3)}
    return results, int(done.group(1)), seconds


def verdict(text, pattern, name, label, log):
    known = re.search(r"^XCHECK " + pattern + r" known\s*$", text, re.M)
    unknown = re.search(r"^XCHECK " + pattern + r" unknown in (\d+) cycles from ([\d.]+) ns", text, re.M)
    active = re.search(r"^XCHECK " + pattern + r" (?:not at its reset value|active in reset|not zero while sym_valid is low) "
                       r"in (\d+) cycles from ([\d.]+) ns", text, re.M)
    if known:
        return {"unknown_cycles": 0, "active_cycles": 0}
    if unknown:
        return {"unknown_cycles": int(unknown.group(1)), "first_unknown_ns": float(unknown.group(2))}
    if active:
        return {"unknown_cycles": 0, "active_cycles": int(active.group(1)), "first_active_ns": float(active.group(2))}
    raise CheckError(f"the {label} simulation printed no verdict for {name} (log {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final/witherite_psm.v")
    parser.add_argument("--design", default="design.json", help="the RTL's file list and defines")
    parser.add_argument("--no-rtl", action="store_true", help="simulate the netlist alone")
    parser.add_argument("--bench", default="tests/own/x_check_tb.sv")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--simulator", default="tools/simulate.py")
    parser.add_argument("--reset-cycles", type=int, default=8, help="ctrl_clk cycles of both resets")
    parser.add_argument("--idle-cycles", type=int, default=600, help="clk cycles with idle inputs after the release")
    parser.add_argument("--work", default="build/own/x_check")
    parser.add_argument("--figures", default="build/own/x_check.json")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    def body():
        for path in [args.netlist, args.bench, args.simulator, args.design] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        models = netlist.kit_cell_models(os.path.join(args.work, "cells"))
        macro_count = len(kit_macros(args.netlist))
        if not macro_count:
            raise CheckError(f"{args.netlist} holds no kit macro (fake*)")
        with open(args.design) as handle:
            design = json.load(handle)
        runs = {"netlist": [args.netlist]}
        if not args.no_rtl:
            runs["rtl"] = design["files"]
        results = {}
        notes = []
        for label, sources in runs.items():
            outputs, cycles, seconds = simulate(label, sources, args, models, design.get("defines", []), macro_count)
            results[label] = {"outputs": outputs, "cycles_checked": cycles, "simulation_s": round(seconds, 1)}
            for output, record in outputs.items():
                if output == "STATUS read":
                    if record["unknown_cycles"]:
                        notes.append(f"{label}: STATUS read data {record['read']}, response {record['response']}")
                    continue
                if record["unknown_cycles"]:
                    notes.append(f"{label}: {output} unknown in {record['unknown_cycles']} of {cycles} cycles, "
                                 f"first at {record['first_unknown_ns']:.3f} ns")
                elif record.get("active_cycles") and output in ZERO_OUTPUTS:
                    notes.append(f"{label}: {output} not zero while sym_valid was low in {record['active_cycles']} "
                                 f"cycles, first at {record['first_active_ns']:.3f} ns")
                elif record.get("active_cycles"):
                    notes.append(f"{label}: {output} off its reset value in {record['active_cycles']} cycles "
                                 f"of the reset, first at {record['first_active_ns']:.3f} ns")
        passed = not notes
        figures.write_figures(args.figures, NAME, passed, {
            "netlist": args.netlist, "reset_ctrl_clk_cycles": args.reset_cycles,
            "idle_clk_cycles": args.idle_cycles, "runs": results}, notes)
        for note in notes:
            print(f"  {note}")
        cycles = min(result["cycles_checked"] for result in results.values())
        status = " and a STATUS read" if any("STATUS read" in result["outputs"] for result in results.values()) else ""
        summary = (f"{len(OUTPUTS)} control outputs, sym_data and the enables of {macro_count} macros{status} on the "
                   f"{' and the '.join(results)}, {len(notes)} faults, over {cycles} clk cycles from power-up "
                   f"with idle inputs")
        return figures.verdict(NAME, passed, summary)

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

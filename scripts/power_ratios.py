#!/usr/bin/env python3
"""Standard-cell power of the layout at idle, half duty and full load, from the bench's runs on its netlist."""

import argparse
import glob
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import figures
import netlist
from netlist import ASAP7, CheckError

NAME = "power_ratios"
SCOPE = "witherite_psm_tb/dut"
RUNS = ["idle=+test=idle", "half=+test=half", "full=+test=workload"]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def typical_libraries():
    folder = os.path.join(ASAP7, "lib", "NLDM")
    libraries = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no typical Liberty for {group} {vt} under {folder}")
            libraries.append(found[-1])
    return libraries + netlist.MACRO_LIBS


def openroad(script, log, environment, timeout):
    env = dict(os.environ)
    env.update(environment)
    code, text, seconds = figures.run(["openroad", "-exit", "-no_init", script], log, timeout, env=env)
    if code != 0:
        raise CheckError(f"openroad ended with exit {code} (log {log})")
    return text, seconds


# BENCH RUNS


def bench_run(args, label, plusargs, files, work, window=None):
    """A run of the bench on the netlist, from a random start like the sign-off's gate-level runs."""
    command = [sys.executable, args.simulator, "--top", "witherite_psm_tb", "--top", "power_window_end",
               "--files", files, "--random-start", str(args.seed)]
    if window:
        command += ["--activity", os.path.join(work, f"{label}.nets.saif"),
                    "--activity-scope", SCOPE.replace("/", "."), "--activity-from-ns", str(window[0]),
                    f"+window_end_ns={window[1]}"]
    command += plusargs.split()
    log = os.path.join(work, f"{label}{'.activity' if window else ''}.log")
    code, text, seconds = figures.run(command, log, args.timeout)
    start = re.search(r"^FIGURE power_window_start_ns ([\d.]+)", text, re.M)
    end = re.search(r"^FIGURE power_window_end_ns ([\d.]+)", text, re.M)
    if not start or not end:
        raise CheckError(f"the {label} run printed no power window (log {log})")
    if window is None and (code != 0 or not re.search(r"^BENCH PASS", text, re.M) or "BENCH FAIL" in text):
        raise CheckError(f"the {label} run on the netlist did not pass the bench (log {log})")
    if window is not None and (code != 0 or "WINDOW END" not in text):
        raise CheckError(f"the {label} activity run did not reach its window's end (log {log})")
    return (float(start.group(1)), float(end.group(1))), seconds


def saif_entry(name, activity):
    name = name.replace("[", "\\[").replace("]", "\\]")
    return f"({name} (T0 {activity[0]}) (T1 {activity[1]}) (TX {activity[2]}) (TC {activity[3]}))"


def pin_activity(design, cells, net_saif, pin_saif):
    """Turns the simulator's activity of nets into activity of the cells' pins, which the timer reads."""
    with open(net_saif) as handle:
        text = handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    top = text.find("(INSTANCE dut")
    if not duration or top < 0:
        raise CheckError(f"{net_saif} has no DURATION or no instance dut")
    nested = text.find("(INSTANCE", top + 5)
    body = text[top:nested if nested > 0 else len(text)]
    nets = {}
    for match in re.finditer(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", body, re.M):
        nets[design.net(match.group(1).replace("\\", ""))] = match.groups()[1:]
    if not nets:
        raise CheckError(f"{net_saif} holds no net activity")

    # Instance names go out unescaped, which is how the timer's reader finds
    # them, and bit selects escaped.
    lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', '(DIVIDER / )',
             '(TIMESCALE 1 ps)', f'(DURATION {duration.group(1)})', '(INSTANCE witherite_psm_tb', '(INSTANCE dut',
             '(NET']
    pins = missing = 0
    for port in design.ports:
        for bit in design.port_bits(port):
            activity = nets.get(design.net(bit))
            if activity is None:
                missing += 1
                continue
            lines.append(saif_entry(bit, activity))
            pins += 1
    lines.append(")")
    for name, (master, connections) in design.instances.items():
        cell = cells.get(master)
        if cell is None:
            raise CheckError(f"no LEF view of {master}")
        entries = []
        for pin, connected in connections.items():
            for index, net in enumerate(connected):
                bit = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                if bit not in cell.pins or net.startswith("1'b"):
                    continue
                activity = nets.get(design.net(net))
                if activity is None:
                    missing += 1
                    continue
                entries.append(saif_entry(bit, activity))
        if entries:
            pins += len(entries)
            lines += [f"(INSTANCE {name}", "(NET"] + entries + [")", ")"]
    lines += [")", ")", ")"]
    with open(pin_saif, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins, missing, int(duration.group(1))


# REPORT


def parse_power(text, labels):
    results = {}
    for label in labels:
        match = re.search(r"^OWN RUN " + label + r"\n(.*?)^OWN END " + label, text, re.M | re.S)
        if not match:
            raise CheckError(f"the power report has no section for the {label} run")
        section = match.group(1)
        annotated = re.search(r"^\s*saif\s+(\d+)", section, re.M)
        unannotated = re.search(r"^\s*unannotated\s+(\d+)", section, re.M)
        groups = {}
        for group in GROUPS:
            row = re.search(r"^" + group + r"\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", section, re.M)
            if not row:
                raise CheckError(f"the power report of the {label} run has no {group} row")
            groups[group] = [float(value) for value in row.groups()]
        if not annotated or not unannotated:
            raise CheckError(f"the power report of the {label} run has no activity annotation counts")
        results[label] = {"groups": groups, "annotated": int(annotated.group(1)),
                          "unannotated": int(unannotated.group(1))}
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/final/witherite_psm.def")
    parser.add_argument("--netlist", help="the layout's netlist; by default written from the DEF")
    parser.add_argument("--spef", help="parasitics of the layout; by default extracted from the DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--runs", nargs=3, default=RUNS, metavar="LABEL=PLUSARGS",
                        help="the idle, half-duty and full-load runs of the bench")
    parser.add_argument("--period-ns", type=float, help="the grade's period of clk, given to every run of the bench")
    parser.add_argument("--bench", default="tb/witherite_psm_tb.sv")
    parser.add_argument("--window-end", default="tests/own/power_window_end.sv")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--simulator", default="tools/simulate.py")
    parser.add_argument("--max-idle", type=float, default=0.15)
    parser.add_argument("--max-half", type=float, default=0.60)
    parser.add_argument("--max-full", type=float, default=11.12,
                        help="bound on the full-load standard-cell power in mW (release 1.1: 10%% below 12.354)")
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", default="build/own/power")
    parser.add_argument("--figures", default="build/own/power_ratios.json")
    parser.add_argument("--instances", help="writes the power of each cell in the full-load run to this table")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    def body():
        here = os.path.dirname(os.path.abspath(__file__))
        runs = [run.split("=", 1) for run in args.runs]
        if args.period_ns:
            runs = [[label, f"{plusargs} +period_ns={args.period_ns:g}"] for label, plusargs in runs]

        # The constraints take their period from the environment, and must
        # agree with the bench's.
        sdc_period = os.environ.get("CLK_PERIOD_PS")
        if args.period_ns and sdc_period and abs(float(sdc_period) - 1e3 * args.period_ns) > 0.01:
            raise CheckError(f"the bench runs at {args.period_ns:g} ns and the constraints at {sdc_period} ps")

        for path in [args.layout, args.sdc, args.bench, args.window_end, args.simulator] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        os.makedirs(args.work, exist_ok=True)
        lefs = [netlist.TECH_LEF] + netlist.CELL_LEFS + netlist.MACRO_LEFS
        notes = []

        # NETLIST AND PARASITICS
        netlist_path = args.netlist or os.path.join(args.work, "witherite_psm.v")
        spef = args.spef
        routed = netlist.has_signal_wires(args.layout)
        if spef and not os.path.isfile(spef):
            raise CheckError(f"no file {spef}")
        if routed and not spef:
            spef = os.path.join(args.work, "witherite_psm.spef")
        if not args.netlist or (routed and not args.spef):
            openroad(os.path.join(here, "power_prepare.tcl"), os.path.join(args.work, "prepare.log"), {
                "OWN_LEFS": " ".join(lefs), "OWN_DEF": os.path.abspath(args.layout),
                "OWN_NETLIST_OUT": "" if args.netlist else os.path.abspath(netlist_path),
                "OWN_SPEF_OUT": os.path.abspath(spef) if routed and not args.spef else "",
                "OWN_RCX_RULES": os.path.join(ASAP7, "rcx_patterns.rules")}, args.timeout)
        if not spef:
            notes.append("the layout has no signal wires, so the wires are estimated from the placement")

        # BENCH RUNS ON THE NETLIST
        models = netlist.kit_cell_models(os.path.join(args.work, "cells"))
        files = os.path.join(args.work, "files.f")
        with open(files, "w") as handle:
            for path in [args.bench, args.window_end, netlist_path] + args.models:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(f"-v {os.path.abspath(models)}\n")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            first = list(pool.map(lambda run: bench_run(args, run[0], run[1], files, args.work), runs))
            second = list(pool.map(lambda item: bench_run(args, item[0][0], item[0][1], files, args.work, item[1][0]),
                                   zip(runs, first)))
        for (label, _), (window, _), (again, _) in zip(runs, first, second):
            if again != window:
                raise CheckError(f"the {label} run's window moved between its two runs: {window} and {again}")

        design = netlist.Netlist(netlist_path)
        cells = netlist.read_lefs(netlist.CELL_LEFS + netlist.MACRO_LEFS)
        saifs = {}
        for (label, _), (window, _) in zip(runs, first):
            pins, missing, duration = pin_activity(design, cells, os.path.join(args.work, f"{label}.nets.saif"),
                                                   os.path.join(args.work, f"{label}.saif"))
            if abs(duration / 1000 - (window[1] - window[0])) > 1.0:
                raise CheckError(f"the {label} activity lasts {duration / 1000:.1f} ns, its window "
                                 f"{window[1] - window[0]:.1f} ns")
            if missing:
                raise CheckError(f"the {label} activity lacks {missing} nets of the netlist")
            saifs[label] = os.path.abspath(os.path.join(args.work, f"{label}.saif"))

        # POWER AT THE TYPICAL CORNER
        # The timer takes a minute or more for one run's power, so the runs
        # are reported side by side, a session each.
        environment = {
            "OWN_LEFS": " ".join(lefs), "OWN_LIBS": " ".join(typical_libraries()),
            "OWN_DEF": os.path.abspath(args.layout), "OWN_SDC": os.path.abspath(args.sdc),
            "OWN_SPEF": os.path.abspath(spef) if spef else "", "OWN_SET_RC": os.path.join(ASAP7, "setRC.tcl"),
            "OWN_SCOPE": SCOPE}

        def report(label):
            table = os.path.abspath(args.instances) if args.instances and label == runs[2][0] else ""
            text, _ = openroad(os.path.join(here, "power_report.tcl"), os.path.join(args.work, f"{label}.power.log"),
                               dict(environment, OWN_RUN=label, OWN_SAIF=saifs[label], OWN_INSTANCES=table),
                               args.timeout)
            result = parse_power(text, [label])[label]
            if table and not re.search(r"^OWN INSTANCES [1-9]", text, re.M):
                raise CheckError(f"the {label} run wrote no table of cells (log {label}.power.log)")
            result["spef_nets_not_found"] = len(set(re.findall(r"STA-1650\].* net (\S+) not found", text)))
            return result

        labels = [label for label, _ in runs]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = dict(zip(labels, pool.map(report, labels)))

        unread = max(result["spef_nets_not_found"] for result in results.values())
        if unread:
            with open(spef) as handle:
                nets = sum(1 for line in handle if line.startswith("*D_NET "))
            notes.append(f"{unread} nets of the SPEF were not found in the layout by the timer")
            if unread > 0.01 * nets:
                raise CheckError(f"{unread} of {nets} nets of the SPEF were not found in the layout")

        power = {}
        for (label, _), (window, _) in zip(runs, first):
            result = results[label]
            groups = result["groups"]
            cells_w = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
            share = result["annotated"] / (result["annotated"] + result["unannotated"])
            if share < args.min_annotated:
                raise CheckError(f"activity of only {100 * share:.1f}% of the pins was annotated in the {label} run")
            power[label] = {
                "standard_cell_mw": round(1e3 * cells_w, 4),
                "sequential_mw": round(1e3 * groups["Sequential"][3], 4),
                "combinational_mw": round(1e3 * groups["Combinational"][3], 4),
                "clock_mw": round(1e3 * groups["Clock"][3], 4),
                "leakage_mw": round(1e3 * (groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]), 4),
                "macro_mw_left_out": round(1e3 * groups["Macro"][3], 4),
                "window_ns": [window[0], window[1]], "pins_annotated_share": round(share, 4)}
        full = power[labels[2]]["standard_cell_mw"]
        if full <= 0:
            raise CheckError("the full-load run shows no standard-cell power")
        idle_ratio = power[labels[0]]["standard_cell_mw"] / full
        half_ratio = power[labels[1]]["standard_cell_mw"] / full
        idle_ok = idle_ratio <= args.max_idle
        half_ok = half_ratio <= args.max_half
        full_ok = full <= args.max_full
        passed = idle_ok and half_ok and full_ok
        notes.append("typical corner (TT, 0.70 V, 0 C): the requirement names no corner for power, and the "
                     "sign-off's power check takes the typical one")
        figures.write_figures(args.figures, NAME, passed, {
            "def": args.layout, "netlist": netlist_path, "spef": spef or "placement estimate",
            "corner": "TT", "runs": power, "bench_period_ns": args.period_ns, "sdc_clk_period_ps": sdc_period,
            "power_idle_ratio": round(idle_ratio, 4), "power_idle_ratio_max": args.max_idle,
            "power_half_ratio": round(half_ratio, 4), "power_half_ratio_max": args.max_half,
            "power_full_mw": round(full, 4), "power_full_mw_max": args.max_full}, notes)
        for note in notes:
            print(f"  {note}")
        for label in labels:
            print(f"  {label}: {power[label]['standard_cell_mw']:.3f} mW of standard cells "
                  f"({power[label]['clock_mw']:.3f} clock, {power[label]['leakage_mw']:.3f} leakage), "
                  f"window {power[label]['window_ns'][0]:.1f} to {power[label]['window_ns'][1]:.1f} ns")
        figures.verdict("power_idle_ratio", idle_ok, f"{100 * idle_ratio:.1f}% of full load "
                        f"(at most {100 * args.max_idle:.0f}%)")
        figures.verdict("power_half_ratio", half_ok, f"{100 * half_ratio:.1f}% of full load "
                        f"(at most {100 * args.max_half:.0f}%)")
        figures.verdict("power_full_mw", full_ok, f"{full:.3f} mW of standard cells at full load "
                        f"(at most {args.max_full:g} mW)")
        return figures.verdict(NAME, passed, f"idle {100 * idle_ratio:.1f}%, half {100 * half_ratio:.1f}% of "
                               f"{full:.3f} mW at full load")

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

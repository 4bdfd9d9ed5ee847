#!/usr/bin/env python3
"""Read every hand-off view back and hold it to the final layout."""

import argparse
import gzip
import os
import re
import subprocess
import sys

# Messages that mean a view names something the netlist does not hold.
UNREAD = re.compile(r"\[(WARNING|ERROR) (STA|ODB|ORD)-\d+\]")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def die_size(path):
    with open(path, errors="replace") as handle:
        text = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units


def groups(text, keyword):
    """Bodies of the Liberty groups of one kind, braces matched."""
    for start in re.finditer(r"\b" + keyword + r"\s*\([^)]*\)\s*\{", text):
        depth = 1
        position = start.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield text[start.end():position - 1]


def clock_to_output(path):
    """Largest clock-to-output delay of the model, from its rising_edge arcs."""
    largest = 0.0
    for arc in groups(read_text(path), "timing"):
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
            continue
        for kind in ("cell_rise", "cell_fall"):
            for table in groups(arc, kind):
                values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if values:
                    numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values.group(1))
                    largest = max([largest] + [float(number) for number in numbers])
    return largest


def gds_box(path, top):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if not cells:
        return None
    box = cells[0].dbbox()
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="folder of the views")
    parser.add_argument("--top", default="witherite_psm")
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty of the cells and macros")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--periods", nargs="*", default=[], metavar="MODE=PS",
                        help="the period of clk that each mode's constraints must give")
    parser.add_argument("--power", nargs="*", default=[], metavar="PERIOD_PS",
                        help="the periods of the grades whose row the power notes must hold")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--log", default=None, help="log of the read-back session")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    top = args.top
    view = lambda suffix: os.path.join(args.dir, top + suffix)
    files = {"gds": view(".gds"), "lef": view(".lef"), "netlist": view(".v")}
    for corner in args.corners:
        files[f"lib_{corner}"] = view(f"_{corner}.lib")
        files[f"spef_{corner}"] = view(f"_{corner}.spef")
    for mode in args.modes:
        files[f"sdc_{mode}"] = view(f"_{mode}.sdc")
    if args.power:
        files["power"] = os.path.join(args.dir, "power.rst")

    failures = []
    results = []
    missing = [name for name, path in files.items() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for name in missing:
        failures.append(f"{name}: no file {files[name]}")
    if missing:
        return report(results, failures)

    width, height = die_size(args.layout)

    # READ-BACK SESSION
    log = args.log or os.path.join(args.dir, "work", "check.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    environment = dict(os.environ, CHECK_TOP=top, CHECK_LEFS=" ".join(args.lefs), CHECK_ABSTRACT=files["lef"],
                       CHECK_LIBS=" ".join(args.libs), CHECK_NETLIST=files["netlist"],
                       CHECK_MODELS=" ".join(f"{corner} {files['lib_' + corner]}" for corner in args.corners),
                       CHECK_SPEFS=" ".join(f"{corner} {files['spef_' + corner]}" for corner in args.corners),
                       CHECK_SDCS=" ".join(f"{mode} {files['sdc_' + mode]}" for mode in args.modes))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")
    try:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=environment,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        text = run.stdout
        code = run.returncode
    except subprocess.TimeoutExpired:
        text, code = "", "a time-out"
    with open(log, "w") as handle:
        handle.write(text)
    if code != 0 or "HANDOFF-DONE" not in text:
        failures.append(f"the read-back session ended with exit {code} before its end (log {log})")
        return report(results, failures)

    figures = {}
    lists = {}
    section = None
    messages = {}
    for line in text.splitlines():
        if line.startswith("HANDOFF-BEGIN "):
            section = line.split()[1]
            messages[section] = []
        elif line.startswith("HANDOFF-END "):
            section = None
        elif line.startswith("HANDOFF "):
            fields = line.split()
            if fields[1].endswith("_pin") or fields[1].endswith("_port") or "loaded_unannotated" in fields[1]:
                lists.setdefault(fields[1], set()).add(fields[2])
            else:
                figures[fields[1]] = fields[2:]
        elif section and UNREAD.search(line):
            messages[section].append(line)

    ports = lists.get("netlist_port", set())

    # NETLIST
    if messages.get("netlist") or not ports:
        failures.append(f"netlist: {len(ports)} ports; {' '.join(messages.get('netlist', [])[:3])}")
    else:
        results.append(f"netlist: links with {len(ports)} ports and {figures['netlist_instances'][0]} instances")

    # ABSTRACT
    if "lef_size" not in figures:
        failures.append(f"lef: no macro {top}")
    else:
        lef_width, lef_height = (float(value) for value in figures["lef_size"])
        pins = lists.get("lef_pin", set())
        if abs(lef_width - width) > 0.01 or abs(lef_height - height) > 0.01:
            failures.append(f"lef: {lef_width} x {lef_height} um, the die is {width} x {height}")
        elif pins != ports:
            failures.append(f"lef: pins {len(pins)}, ports {len(ports)}; differ at {sorted(pins ^ ports)[:5]}")
        else:
            results.append(f"lef: {lef_width} x {lef_height} um as the die, {len(pins)} pins as the ports")

    # TIMING MODELS
    delays = {}
    for corner in args.corners:
        name = f"lib_{corner}"
        pins = lists.get(f"{name}_pin", set())
        if messages.get(name):
            failures.append(f"{name}: {messages[name][0]}")
        elif not ports <= pins:
            failures.append(f"{name}: {len(ports - pins)} ports missing, such as {sorted(ports - pins)[:3]}")
        else:
            delays[corner] = clock_to_output(files[name])
            results.append(f"{name}: cell {top} with every port, clock to output up to {delays[corner]:.1f} ps")
    # A fast model with slow clock-to-output times came from a session with both corners loaded.
    if "SS" in delays and "FF" in delays and not 0 < delays["FF"] < 0.8 * delays["SS"]:
        failures.append(f"lib_FF: clock to output up to {delays['FF']:.1f} ps against {delays['SS']:.1f} ps at SS")

    # PARASITICS
    for corner in args.corners:
        name = f"spef_{corner}"
        unannotated = figures.get(f"{name}_unannotated", ["none"])[0]
        if messages.get(name):
            failures.append(f"{name}: {len(messages[name])} names not in the netlist, such as {messages[name][0]}")
        elif unannotated != "0":
            failures.append(f"{name}: {unannotated} loaded nets without parasitics")
        else:
            results.append(f"{name}: every loaded net annotated, every name found")

    # CONSTRAINTS
    for mode in args.modes:
        name = f"sdc_{mode}"
        clocks = figures.get(f"{name}_clocks", ["0"])[0]
        if messages.get(name):
            failures.append(f"{name}: {messages[name][0]}")
        elif clocks == "0":
            failures.append(f"{name}: no clock")
        else:
            results.append(f"{name}: read on the netlist without a message, {clocks} clocks")
    periods = dict(entry.split("=", 1) for entry in args.periods)
    for mode, period in periods.items():
        name = f"sdc_{mode}"
        text = read_text(files[name]) if name in files else ""
        found = dict(re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M))
        expected = {"clk": float(period), "ctrl_clk": 2 * float(period)}
        wrong = [f"{clock} {found.get(clock, 'missing')}" for clock, value in expected.items()
                 if clock not in found or abs(float(found[clock]) - value) > 0.01]
        if wrong:
            failures.append(f"{name}: periods {', '.join(wrong)}, not {period} and {2 * float(period):g} ps")
        else:
            results.append(f"{name}: clk at {period} ps and ctrl_clk at {2 * float(period):g} ps")

    # POWER NOTES
    if args.power:
        rows = re.findall(r"^[\d.]+ GHz\s+([\d.]+) ps\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+\w+\s*$",
                          read_text(files["power"]), re.M)
        missing = [period for period in args.power if f"{float(period):g}" not in rows]
        if missing:
            failures.append(f"power: no row for the grade at {' and '.join(missing)} ps in {files['power']}")
        else:
            results.append(f"power: full load, idle and half duty of {len(rows)} grades")

    # LAYOUT
    try:
        box = gds_box(files["gds"], top)
    except Exception as error:
        box = None
        failures.append(f"gds: unreadable ({error})")
    if box is not None:
        if abs(box[0] - width) > 0.01 or abs(box[1] - height) > 0.01:
            failures.append(f"gds: {top} spans {box[0]:.3f} x {box[1]:.3f} um, the die {width} x {height}")
        else:
            results.append(f"gds: top cell {top}, {box[0]:.3f} x {box[1]:.3f} um as the die")
    elif not any(failure.startswith("gds") for failure in failures):
        failures.append(f"gds: no top cell {top}")

    return report(results, failures)


def report(results, failures):
    for line in results:
        print(f"  {line}")
    for line in failures:
        print(f"  FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"handoff: {verdict} {len(results)} checks passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

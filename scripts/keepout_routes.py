#!/usr/bin/env python3
"""Hold the final layout to the sensor keep-out, pin sides and macro orientation, wires included."""

import argparse
import os
import re
import subprocess
import sys

import figures
import netlist
from netlist import CheckError

NAME = "keepout_routes"
LOW_LAYERS = ("M1", "M2", "M3", "M4", "M5")


def layer_widths(path):
    """Default wire width of every routing layer in the technology LEF, in microns."""
    widths = {}
    layer = None
    with netlist.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def lef_vias(path):
    """Metal layers of each fixed via in the technology LEF."""
    vias = {}
    via = None
    with netlist.open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via = words[1]
                vias[via] = {}
            elif via and len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
                vias[via].setdefault(current, [])
            elif via and words[:1] == ["RECT"] and vias[via]:
                layer = list(vias[via])[-1]
                vias[via][layer].append([float(value) for value in words[1:5]])
            elif via and words[:1] == ["END"] and len(words) > 1 and words[1] == via:
                via = None
    return vias


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def def_vias(text, units):
    """Metal shapes of the vias that the DEF defines, in microns around the via's point."""
    vias = {}
    body = section(text, "VIAS") or ""
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        shapes = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            shapes.setdefault(layer, []).append([int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units])
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", rest)
        if layers:
            # A generated via: its metal is taken as its cut array with the enclosures around it.
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", rest)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", rest)
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", rest)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", rest)
            columns = int(rows.group(2)) if rows else 1
            count = int(rows.group(1)) if rows else 1
            width = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1)) if size and spacing else 0
            height = count * int(size.group(2)) + (count - 1) * int(spacing.group(2)) if size and spacing else 0
            around = [int(value) for value in enclosure.groups()] if enclosure else [0, 0, 0, 0]
            for layer, (x_extra, y_extra) in zip(layers.groups(), (around[0:2], around[2:4])):
                half_x, half_y = (width / 2 + x_extra) / units, (height / 2 + y_extra) / units
                shapes.setdefault(layer, []).append([-half_x, -half_y, half_x, half_y])
        vias[name] = shapes
    return vias


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def routed_shapes(text, units, widths, vias):
    """Every wire, via and patch of the signal nets: (net, layer, box in microns)."""
    body = section(text, "NETS")
    if body is None:
        raise CheckError("the DEF has no NETS section")
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", rest, re.S)
        if not routing:
            continue
        wide = 2.0 if "NONDEFAULTRULE" in rest else 1.0
        text_paths = re.split(r"\sNEW\s", " " + routing.group(1))
        for path in text_paths:
            path = re.split(r"\s\+\s(?!SHAPE|MASK)", path)[0]
            tokens = re.findall(r"\(|\)|[^\s()]+", path)
            if not tokens:
                continue
            layer = tokens[0]
            half = wide * widths.get(layer, 0.0) / 2
            last = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token in ("(", "VIRTUAL"):
                    opening = index if token == "(" else index + 1
                    close = tokens.index(")", opening)
                    values = tokens[opening + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and token == "(":
                        yield net, layer, [min(last[0], x) / units - half, min(last[1], y) / units - half,
                                           max(last[0], x) / units + half, max(last[1], y) / units + half]
                    last = (x, y)
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                    x, y = last
                    yield net, layer, [(x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units]
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                elif token == "TAPER" or re.match(r"^-?\d+$", token):
                    index += 1
                else:
                    if token not in vias:
                        raise CheckError(f"net {net} uses via {token}, which neither the DEF nor the LEF defines")
                    if last is None:
                        raise CheckError(f"net {net} places via {token} at no point")
                    x, y = last
                    for via_layer, boxes in vias[token].items():
                        for box in boxes:
                            yield net, via_layer, [x / units + box[0], y / units + box[1],
                                                   x / units + box[2], y / units + box[3]]
                    index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", default="build/flow/final/witherite_psm.def")
    parser.add_argument("--floorplan", default="build/flow/scan_insert/witherite_psm.def",
                        help="DEF after the scan swap, for the floorplan check's utilization")
    parser.add_argument("--floorplan-check", default="scripts/check_floorplan.py")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings file, then the layout revision's, for the floorplan check")
    parser.add_argument("--keepout-size", type=float, default=24.0)
    parser.add_argument("--keepout-share", type=float, nargs=2, default=[0.40, 0.40],
                        help="centre as shares of the die's width from the west and height from the south")
    parser.add_argument("--figures", default="build/own/keepout_routes.json")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    def body():
        for path in (args.layout, args.floorplan, args.floorplan_check):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        with netlist.open_text(args.layout) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise CheckError(f"{args.layout} has no UNITS or DIEAREA")
        units = int(units.group(1))
        die = [int(value) / units for value in die.groups()]
        center_x = die[0] + args.keepout_share[0] * (die[2] - die[0])
        center_y = die[1] + args.keepout_share[1] * (die[3] - die[1])
        half = args.keepout_size / 2
        box = [center_x - half, center_y - half, center_x + half, center_y + half]

        # SIGNAL WIRES IN THE KEEP-OUT
        widths = layer_widths(netlist.TECH_LEF)
        vias = lef_vias(netlist.TECH_LEF)
        vias.update(def_vias(text, units))
        shapes = 0
        inside = {}
        nets_inside = set()
        routed_nets = set()
        for net, layer, shape in routed_shapes(text, units, widths, vias):
            shapes += 1
            routed_nets.add(net)
            if layer in LOW_LAYERS and overlaps(shape, box):
                inside[layer] = inside.get(layer, 0) + 1
                nets_inside.add(net)
        wires_ok = not inside

        # CELLS, BLOCKAGES, SUPPLY WIRES, PINS AND MACROS
        lef_dir = os.path.dirname(netlist.TECH_LEF)
        command = [sys.executable, args.floorplan_check, args.layout, "--floorplan", args.floorplan, "--lef-dir", lef_dir]
        for path in args.settings or []:
            command += ["--settings", path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the floorplan check ran past {args.timeout} s")
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        if not lines or not re.match(r"^\d+ faults$", lines[-1]):
            raise CheckError(f"the floorplan check ended with exit {result.returncode} without its count of faults: "
                             + (result.stderr.strip().splitlines() or ["no output"])[-1])
        floorplan_faults = [line for line in lines if line.startswith("FAIL")]
        floorplan_ok = result.returncode == 0 and not floorplan_faults
        notes = [f"floorplan check: {line}" for line in floorplan_faults]
        if inside:
            notes.append(f"{sum(inside.values())} signal wire and via shapes on M1 to M5 in the keep-out "
                         f"({', '.join(f'{layer} {count}' for layer, count in sorted(inside.items()))}), "
                         f"on nets such as {sorted(nets_inside)[0]}")
        if not routed_nets:
            notes.append("the DEF holds no signal wires, so only the floorplan check judged it")
        notes.append("signal and clock wires above M7 are the sign-off routing check's (top_layer M7)")
        passed = wires_ok and floorplan_ok
        figures.write_figures(args.figures, NAME, passed, {
            "def": args.layout, "keepout_um": [round(value, 3) for value in box],
            "routed_signal_nets": len(routed_nets), "signal_shapes": shapes,
            "signal_shapes_in_keepout_m1_m5": sum(inside.values()), "by_layer": inside,
            "nets_in_keepout": sorted(nets_inside)[:20], "floorplan_check_faults": len(floorplan_faults)}, notes)
        for note in notes:
            print(f"  {note}")
        summary = (f"{sum(inside.values())} of {shapes} signal shapes of {len(routed_nets)} routed nets on M1 to M5 "
                   f"in the {args.keepout_size:.0f} um keep-out at ({box[0]:.2f}, {box[1]:.2f}); "
                   f"floorplan check {len(floorplan_faults)} faults in {len(lines) - 1} items")
        return figures.verdict(NAME, passed, summary)

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

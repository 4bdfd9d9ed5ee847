#!/usr/bin/env python3
"""Plant one fault in a copy of a netlist, a DEF, a power table or an abstract, for the own checks to fail on."""

import argparse
import re
import sys

NETLIST_FAULTS = ("scan-enable-stuck", "output-floating", "clock-gates-bypassed")
DEF_FAULTS = ("wire-in-keepout", "all-slvt", "clock-buffers-upsized")
TABLE_FAULTS = ("table-short",)
LEF_FAULTS = ("pin-moved", "obstruction-cut")


def scan_enable_stuck(text):
    """The middle scan flop of the netlist takes its data input in shift too."""
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S))
    if not flops:
        raise SystemExit("no scan flop in the netlist")
    flop = flops[len(flops) // 2]
    body = re.sub(r"\.SE\(\s*[^()]*?\s*\)", ".SE(1'b0)", flop.group(2), count=1)
    if body == flop.group(2):
        raise SystemExit(f"scan flop {flop.group(1)} has no SE connection")
    print(f"scan enable of {flop.group(1)} tied low")
    return text[:flop.start(2)] + body + text[flop.end(2):]


def output_floating(text, port):
    """The port loses its driver, so that it floats."""
    count = 0
    text, removed = re.subn(r"^\s*assign\s+" + re.escape(port) + r"\s*=[^;]*;\n", "", text, flags=re.M)
    count += removed
    text, renamed = re.subn(r"\(\s*" + re.escape(port) + r"\s*\)", "(floating_driver)", text)
    count += renamed
    if not count:
        raise SystemExit(f"nothing drives {port} in the netlist")
    text = re.sub(r"^(\s*wire\s)", r" wire floating_driver;\n\1", text, count=1, flags=re.M)
    print(f"{port} left without its driver")
    return text


def clock_gates_bypassed(text):
    """Every clock-gating cell becomes a buffer from its clock to its gated clock."""
    pattern = re.compile(r"^(\s*)ICG\w+(\s+(?:\\\S+|\w+)\s*)\((.*?)\);", re.M | re.S)

    def replace(match):
        clock = re.search(r"\.CLK\(\s*([^()]*?)\s*\)", match.group(3)).group(1)
        gated = re.search(r"\.GCLK\(\s*([^()]*?)\s*\)", match.group(3)).group(1)
        return f"{match.group(1)}BUFx2_ASAP7_75t_R{match.group(2)}(.A({clock} ), .Y({gated} ));"

    text, count = pattern.subn(replace, text)
    if not count:
        raise SystemExit("no clock-gating cell in the netlist")
    print(f"{count} clock gates replaced by buffers")
    return text


def clock_buffers_upsized(text):
    """Every buffer of the clock trees is swapped for the largest SLVT buffer."""
    text, count = re.subn(r"^(\s*-\s+clkbuf_\S+\s+)BUF\w+", r"\1BUFx24_ASAP7_75t_SL", text, flags=re.M)
    if not count:
        raise SystemExit("no clock tree buffer in the layout")
    print(f"{count} clock tree buffers swapped for BUFx24_ASAP7_75t_SL")
    return text


def table_short(text):
    """The power table loses the row of its first flop."""
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if index and len(fields) > 1 and fields[1].startswith("SDFH"):
            print(f"row of {fields[0]} removed")
            return "".join(lines[:index] + lines[index + 1:])
    raise SystemExit("no flop in the power table")


def pin_moved(text):
    """The first shape of the first pin of an abstract moves 0.144 um (one M4 track) along x."""
    match = re.search(r"^\s*PIN\s+(\S+).*?^(\s*RECT\s+)([-\d.]+)(\s+[-\d.]+\s+)([-\d.]+)", text, re.M | re.S)
    if not match:
        raise SystemExit("no pin shape in the abstract")
    print(f"first shape of pin {match.group(1)} moved by 0.144 um")
    moved = f"{match.group(2)}{float(match.group(3)) + 0.144:.3f}{match.group(4)}{float(match.group(5)) + 0.144:.3f}"
    return text[:match.start(2)] + moved + text[match.end(5):]


def obstruction_cut(text):
    """The abstract loses its M5 obstructions."""
    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    if not obs:
        raise SystemExit("the abstract has no OBS")
    body = text[obs.end():]
    cut, count = re.subn(r"\n\s*LAYER M5 ;(\n\s*(?:RECT|POLYGON)[^\n]*)+", "", body, count=1)
    if not count:
        raise SystemExit("the abstract has no M5 obstruction")
    print("M5 obstructions removed")
    return text[:obs.end()] + cut


def all_slvt(text):
    """Every standard cell is swapped for its SLVT twin."""
    text, count = re.subn(r"\b(\w+_ASAP7_75t_)(?:R|L)(?=\s)", r"\1SL", text)
    print(f"{count} cells swapped to SLVT")
    return text


def wire_in_keepout(text, share, size, layer):
    """A signal wire crosses the sensor keep-out."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    center_x = die[0] + share * (die[2] - die[0])
    center_y = die[1] + share * (die[3] - die[1])
    half = size * units / 2
    y = int(center_y)
    west, east = int(center_x - 1.5 * half), int(center_x + 1.5 * half)
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    statement = re.compile(r"^\s*- (\S+)(.*?);\n", re.M | re.S)
    for match in statement.finditer(text, nets.end()):
        name, body = match.group(1), match.group(2)
        if "USE POWER" in body or "USE GROUND" in body or name.startswith(("clk", "ctrl_clk")):
            continue
        segment = f"{layer} ( {west} {y} ) ( {east} * )"
        if "+ ROUTED" in body:
            body = body.rstrip() + f"\n      NEW {segment}\n"
        else:
            body = body.rstrip() + f"\n  + ROUTED {segment}\n"
        print(f"net {name} gets a {layer} wire from x {west / units:.2f} to {east / units:.2f} um at y {y / units:.2f} um")
        return text[:match.start(2)] + body + text[match.end(2):]
    raise SystemExit("no signal net in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", required=True, choices=NETLIST_FAULTS + DEF_FAULTS + TABLE_FAULTS + LEF_FAULTS)
    parser.add_argument("--port", default="s_axil_bvalid", help="for output-floating")
    parser.add_argument("--keepout-share", type=float, default=0.40)
    parser.add_argument("--keepout-size", type=float, default=24.0)
    parser.add_argument("--layer", default="M3")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.fault == "scan-enable-stuck":
        text = scan_enable_stuck(text)
    elif args.fault == "output-floating":
        text = output_floating(text, args.port)
    elif args.fault == "clock-gates-bypassed":
        text = clock_gates_bypassed(text)
    elif args.fault == "all-slvt":
        text = all_slvt(text)
    elif args.fault == "clock-buffers-upsized":
        text = clock_buffers_upsized(text)
    elif args.fault == "table-short":
        text = table_short(text)
    elif args.fault == "pin-moved":
        text = pin_moved(text)
    elif args.fault == "obstruction-cut":
        text = obstruction_cut(text)
    else:
        text = wire_in_keepout(text, args.keepout_share, args.keepout_size, args.layer)
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

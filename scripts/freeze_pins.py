#!/usr/bin/env python3
"""Writes the pin placement of a released LEF abstract as place_pin commands.

The flow's pin script sources the written file, so that every signal pin
lands on the layer, place and size that the release gave it, whatever the
netlist of a later release. Supply pins come from the power grid and are
left out.

    python3 scripts/freeze_pins.py RELEASE.lef --release 1.0 > flow/pins_release.tcl
"""

import argparse
import sys

import compare_abstracts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="the released abstract")
    parser.add_argument("--release", required=True, help="names the release in the written file")
    args = parser.parse_args()
    try:
        abstract = compare_abstracts.read_abstract(args.lef)
    except compare_abstracts.LefError as error:
        print(f"freeze_pins: {error}", file=sys.stderr)
        return 1
    lines = [
        f"# Pin placement of release {args.release}, written by scripts/freeze_pins.py from that release's",
        "# LEF abstract (make handoff at its tag). Generated: do not edit; write it again with the script.",
        f"# {abstract['macro']}, SIZE {abstract['header'].get('SIZE', '?')}",
    ]
    count = 0
    for name, pin in sorted(abstract["pins"].items()):
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1 or pin["shapes"][0][1] != "RECT":
            print(f"freeze_pins: pin {name} has {len(pin['shapes'])} shapes, where one rectangle is expected",
                  file=sys.stderr)
            return 1
        layer, _, (x0, y0, x1, y1) = pin["shapes"][0]
        centre = f"{(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}"
        size = f"{abs(x1 - x0):.4f} {abs(y1 - y0):.4f}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre}}} -pin_size {{{size}}}")
        count += 1
    if not count:
        print("freeze_pins: no signal pin in the abstract", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

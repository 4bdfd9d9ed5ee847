#!/usr/bin/env python3
"""Join the changed nets' wiring from the ECO's scratch routing to the base's DEF, and compare it with the base's."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_layout import Layout, Tech, area, by_layer, connections, length_by_layer, subtract, wiring  # noqa: E402
from netlist import CheckError  # noqa: E402

ECO_LAYERS = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]


def compare(old_shapes, new_shapes):
    """Area of each layer's old wiring that the new one lost, and of the new that the old lacked."""
    old, new = by_layer(old_shapes), by_layer(new_shapes)
    lost, gained = {}, {}
    for layer in set(old) | set(new):
        missing = [piece for box in old.get(layer, []) for piece in subtract(box, new.get(layer, []))]
        added = [piece for box in new.get(layer, []) for piece in subtract(box, old.get(layer, []))]
        if area(missing):
            lost[layer] = area(missing)
        if area(added):
            gained[layer] = area(added)
    return lost, gained


def join_tap(base_lines, tap_lines):
    """A held net's text with the pins and the wiring of its temporary net added."""
    base = "\n".join(base_lines)
    tap = "\n".join(tap_lines)
    if "+ ROUTED" not in base or "+ ROUTED" not in tap:
        raise CheckError("a tapped net or its temporary net has no wiring")
    start = base.index("+ ROUTED")
    head, wires = base[:start], base[start:].rstrip().rstrip(";").rstrip()
    pins = [(inst, pin) for inst, pin in connections(tap_lines) if inst != "PIN"]
    first_option = head.index(" +") if " +" in head else len(head.rstrip())
    head = head[:first_option] + "".join(f" ( {inst} {pin} )" for inst, pin in pins) + head[first_option:]
    tap_wires = tap[tap.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
    return (head + wires + "\n      NEW" + tap_wires + " ;").split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's final DEF")
    parser.add_argument("scratch", help="the scratch session's routed DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--output", required=True, help="the ECO's DEF")
    parser.add_argument("--summary", required=True, help="JSON figures of each changed net")
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            changed = [line.strip() for line in handle if line.strip()]
        base = Layout(args.base)
        scratch = Layout(args.scratch)
        tech = Tech()
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    rows = {}
    net_text = dict(base.net_text)
    order = list(base.net_order)
    tapped = []
    for net in changed:
        if "eco_tap_" + net in scratch.net_text:
            try:
                scratch.net_text[net] = join_tap(base.net_text[net], scratch.net_text["eco_tap_" + net])
            except CheckError as error:
                failures.append(f"{net}: {error}")
                continue
            scratch.nets[net] = connections(scratch.net_text[net])
            tapped.append(net)
        if net not in scratch.net_text:
            failures.append(f"{net} is not among the scratch session's routed nets")
            continue
        new_shapes = wiring(scratch.net_text[net], tech)
        old_shapes = wiring(base.net_text[net], tech) if net in base.net_text else []
        if not new_shapes:
            failures.append(f"{net} has no wiring after routing")
        lost, gained = compare(old_shapes, new_shapes)
        high = sorted(layer for layer in gained if layer not in ECO_LAYERS)
        if high:
            failures.append(f"{net} gained wiring on {' '.join(high)}")
        lost_high = sorted(layer for layer in lost if layer not in ECO_LAYERS)
        if lost_high:
            failures.append(f"{net} lost wiring on {' '.join(lost_high)}")
        old_pins = set(base.nets.get(net, []))
        new_pins = set(scratch.nets[net])
        rows[net] = {
            "pins_added": sorted(f"{inst}/{pin}" for inst, pin in new_pins - old_pins),
            "pins_removed": sorted(f"{inst}/{pin}" for inst, pin in old_pins - new_pins),
            "before": length_by_layer(old_shapes),
            "after": length_by_layer(new_shapes),
            "lost_area_um2": {layer: value / 1e6 for layer, value in lost.items()},
            "gained_area_um2": {layer: value / 1e6 for layer, value in gained.items()},
            "old_area_kept": 1.0 - (sum(lost.values()) / area([box for layer, box, kind, length in old_shapes])
                                    if old_shapes else 0.0),
        }
        if rows[net]["pins_added"] == [] and rows[net]["pins_removed"] == [] and net in base.net_text:
            failures.append(f"{net} is on the list but its pins did not change")
        if net not in base.net_text:
            order.append(net)
        net_text[net] = scratch.net_text[net]

    # Every other net of the scratch session must hold the base's pins.
    for net in scratch.net_order:
        if net not in changed and net in base.nets and set(scratch.nets[net]) != set(base.nets[net]):
            failures.append(f"{net} is off the list but its pins changed")
    extra = [net for net in scratch.net_order if net not in base.nets and net not in changed
             and net[len("eco_tap_"):] not in tapped]
    if extra:
        failures.append("nets made outside the list: " + " ".join(extra[:5]))

    with open(args.summary, "w") as handle:
        json.dump({"nets": rows, "failures": failures}, handle, indent=1, sort_keys=True)
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    base.write(args.output, order, net_text)
    kept = min(row["old_area_kept"] for net, row in rows.items() if row["before"])
    print(f"{len(changed)} nets spliced, {len(tapped)} of them tapped, new wiring on M1 to M5 and V1 to V4 only; "
          f"the least of a net's old wiring kept: {100 * kept:.1f}%")
    for net in changed:
        row = rows[net]
        lost = " ".join(f"{layer} {value:.4f}" for layer, value in sorted(row["lost_area_um2"].items())) or "nothing"
        print(f"  {net}: +{len(row['pins_added'])} -{len(row['pins_removed'])} pins, lost {lost} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The metal-only ECO's netlist change: its edits for the router, and its description measured on the base layout."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_layout import METALS, CUTS, Layout, Tech, place_box, read_pin_shapes, top_layer, length_by_layer, wiring  # noqa: E402
from netlist import CELL_LEFS, MACRO_LEFS, CheckError, Netlist, read_lefs  # noqa: E402

NEW_NET = re.compile(r"^eco_\w+$")
HELD_LAYERS = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]


# THE CHANGE

class Change:
    """Pins moved by the change, checked against the base layout."""

    def __init__(self, path, layout):
        with open(path) as handle:
            self.spec = json.load(handle)
        self.layout = layout
        owner = layout.pin_net()
        self.moves = []
        self.cells = []
        errors = []
        for cell in self.spec["cells"]:
            inst = cell["inst"]
            if inst not in layout.components:
                errors.append(f"no instance {inst} in the base layout")
                continue
            self.cells.append(inst)
            for pin, net in cell["pins"].items():
                old = owner.get((inst, pin))
                if old == net:
                    errors.append(f"{inst}/{pin} is already on {net}")
                if not NEW_NET.match(net) and net not in layout.nets:
                    errors.append(f"{inst}/{pin}: no net {net} in the base layout")
                if NEW_NET.match(net) and net in layout.nets:
                    errors.append(f"{inst}/{pin}: the new net {net} already exists")
                self.moves.append((inst, pin, old, net))
        for source in self.spec["sources"]:
            if source not in layout.nets:
                errors.append(f"no source net {source} in the base layout")
        new_nets = sorted({net for inst, pin, old, net in self.moves if NEW_NET.match(net)})
        for net in new_nets:
            drivers = [move for move in self.moves if move[3] == net and move[1] in ("Y", "QN")]
            loads = [move for move in self.moves if move[3] == net and move[1] not in ("Y", "QN")]
            if len(drivers) != 1 or not loads:
                errors.append(f"new net {net} has {len(drivers)} drivers and {len(loads)} loads")
        if errors:
            raise CheckError("; ".join(errors))
        self.new_nets = new_nets
        self.gaining = sorted({net for inst, pin, old, net in self.moves if not NEW_NET.match(net)})
        self.losing = sorted({old for inst, pin, old, net in self.moves if old} - set(self.gaining))
        self.nets = sorted(set(self.new_nets) | set(self.gaining) | set(self.losing))

    def role(self, net):
        if net in self.new_nets:
            return "new"
        if net in self.gaining and any(move[2] == net for move in self.moves):
            return "gains and loses pins"
        if net in self.gaining:
            return "gains pins"
        return "loses pins"


# EDITS FOR THE ROUTER
# A net whose wiring reaches V5 or above is held whole in the router's
# session, since the router routes such a net again on M5 and below. Its new
# pins go to a temporary net that ends on a stretch of its own M2 to M5 wire,
# nearest those pins, and the splice joins the two.

TAP_LAYERS = ["M2", "M3", "M4", "M5"]
TAP_HALF = 60


def nearest_tap(shapes, targets, tech):
    """A stretch of the net's own M2 to M5 wire, nearest the new pins' centre."""
    x = sum(point[0] for point in targets) / len(targets)
    y = sum(point[1] for point in targets) / len(targets)
    best = None
    for layer, box, kind, length in shapes:
        if kind != "wire" or layer not in TAP_LAYERS:
            continue
        half = tech.width[layer] // 2
        horizontal = box[2] - box[0] > box[3] - box[1]
        if horizontal:
            centre = (box[1] + box[3]) // 2
            low, high = box[0] + half + TAP_HALF, box[2] - half - TAP_HALF
            if low > high:
                continue
            along = min(max(round(x), low), high)
            point = (along, centre)
            tap = (along - TAP_HALF, centre - half, along + TAP_HALF, centre + half)
        else:
            centre = (box[0] + box[2]) // 2
            low, high = box[1] + half + TAP_HALF, box[3] - half - TAP_HALF
            if low > high:
                continue
            along = min(max(round(y), low), high)
            point = (centre, along)
            tap = (centre - half, along - TAP_HALF, centre + half, along + TAP_HALF)
        distance = abs(point[0] - x) + abs(point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, layer, tap)
    return best


def pin_point(layout, inst):
    master, location, orient = layout.components[inst]
    return location


def write_edits(change, layout, tech, path):
    die = None
    for line in layout.header:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
        if match:
            die = tuple(int(value) for value in match.groups())
    if die is None:
        raise CheckError("no die area in the base layout")
    taps = {}
    for net in change.gaining:
        shapes = wiring(layout.net_text[net], tech)
        if top_layer(shapes) not in HELD_LAYERS:
            continue
        targets = [pin_point(layout, inst) for inst, pin, old, new in change.moves if new == net]
        best = nearest_tap(shapes, targets, tech)
        if best is None:
            raise CheckError(f"{net} has no stretch of M2 to M5 wire to tap")
        taps[net] = best
    with open(path, "w") as handle:
        for net, (distance, layer, box) in sorted(taps.items()):
            handle.write(f"eco_tap {{{net}}} {layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")
        for inst, pin, old, net in change.moves:
            handle.write(f"eco_move {{{inst}}} {pin} {{{net}}}\n")
        handle.write("set eco_nets {" + " ".join("{" + net + "}" for net in change.nets) + "}\n")
    return taps


# PIN ACCESS
# A pin is reached by a V1 cut at the pin's centre line on an M2 track. A
# point is free when the cut's M2 landing keeps the M2 spacing to every shape
# of another net; shapes of the net that the pin leaves are left out, since
# its branch to the pin goes with the move.

def m2_tracks(layout):
    tracks = []
    for line in layout.header:
        match = re.match(r"TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2", line.strip())
        if match:
            start, count, step = (int(value) for value in match.groups())
            tracks.append((start, count, step))
    if not tracks:
        raise CheckError("no M2 tracks in the base layout")
    return tracks


def special_shapes(layout, tech, window):
    """M1 and M2 shapes of the supply nets inside a window."""
    shapes = []
    text = " ".join(line.strip() for line in layout.header)
    start = text.find("SPECIALNETS")
    body = text[start:text.find("END SPECIALNETS")]
    for match in re.finditer(r"(?:ROUTED|NEW) (M[12]) (\d+) (?:\+ SHAPE \S+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)", body):
        layer, width, x1, y1 = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        half = width // 2
        box = (min(x1, x2), min(y1, y2) - half, max(x1, x2), max(y1, y2) + half) if y1 == y2 else \
              (min(x1, x2) - half, min(y1, y2), max(x1, x2) + half, max(y1, y2))
        if overlaps(box, window):
            shapes.append((layer, box))
    return shapes


def overlaps(a, b, gap=0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def pin_access(change, layout, tech):
    used = [(inst, pin) for inst, pin, old, net in change.moves if inst.startswith("spare_")]
    masters = {layout.components[inst][0] for inst, pin in used}
    shapes, sizes = read_pin_shapes(masters)
    boxes = {}
    for inst, pin in used:
        master, location, orient = layout.components[inst]
        boxes[(inst, pin)] = [place_box(box, location, orient, sizes[master])
                              for layer, box in shapes[master][pin] if layer == "M1"]
        if not boxes[(inst, pin)]:
            raise CheckError(f"{inst}/{pin} has no M1 shape")
    window = (min(b[0] for bs in boxes.values() for b in bs) - 2000, min(b[1] for bs in boxes.values() for b in bs) - 2000,
              max(b[2] for bs in boxes.values() for b in bs) + 2000, max(b[3] for bs in boxes.values() for b in bs) + 2000)
    others = []
    for name in layout.net_order:
        for layer, box, kind, length in wiring(layout.net_text[name], tech):
            if layer in ("M1", "M2") and overlaps(box, window):
                others.append((name, layer, box))
    others += [("supply", layer, box) for layer, box in special_shapes(layout, tech, window)]
    owner = layout.pin_net()
    tracks = m2_tracks(layout)
    spacing = 18
    rows = []
    for inst, pin in used:
        own = owner.get((inst, pin))
        points = 0
        free = 0
        for x1, y1, x2, y2 in boxes[(inst, pin)]:
            x = (x1 + x2) // 2
            for start, count, step in tracks:
                first = max(0, (y1 + 11 - start + step - 1) // step)
                last = min(count - 1, (y2 - 11 - start) // step)
                for index in range(first, last + 1):
                    y = start + index * step
                    points += 1
                    landing = (x - 14, y - 9, x + 14, y + 9)
                    cut = (x - 9, y - 11, x + 9, y + 11)
                    blocked = any(name != own and layer == "M2" and overlaps(box, landing, spacing)
                                  for name, layer, box in others)
                    blocked = blocked or any(name != own and layer == "M1" and overlaps(box, cut, spacing)
                                             for name, layer, box in others)
                    free += not blocked
        rows.append((inst, pin, own or "none", points, free))
    return rows


# REVIEW AGAINST THE PATCHED RTL'S CONE
# The registers and ports behind the bit's next state and behind read data
# bit 3 in the patched RTL's synthesized netlist must be those behind the
# change's sources in the base's netlist, with the spare flop standing for
# strobe_error_q.

REGISTER = re.compile(r"^(DFF|SDF)")


def register_name(name):
    return name.split("$")[0].replace("\\", "")


class Cones:
    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.drivers, self.loads = self.netlist.connectivity(cells)

    def sources(self, net, stop=()):
        found, seen, work = set(), set(), [self.netlist.net(net)]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.drivers.get(net, []):
                if inst == "PIN":
                    found.add(pin)
                    continue
                master, pins = self.netlist.instances[inst]
                if REGISTER.match(master) or inst in stop or self.cells[master].cell_class.startswith("BLOCK"):
                    found.add(register_name(inst))
                    continue
                for input_pin, nets in pins.items():
                    if self.cells[master].pins.get(input_pin) != "OUTPUT":
                        work.extend(self.netlist.net(other) for other in nets)
        return found


def review_cones(change, base_path, patched_path):
    cells = read_lefs(CELL_LEFS + MACRO_LEFS)
    base = Cones(base_path, cells)
    patched = Cones(patched_path, cells)
    bit = change.spec["bit"]
    rows = []
    for label, register, nets in change.spec["review"]:
        if register not in patched.netlist.instances:
            raise CheckError(f"no register {register} in {patched_path}")
        wanted = patched.sources(patched.netlist.pin_net(register, "D"))
        found = set()
        for net in nets:
            found |= base.sources(net)
        found = {"u_csr.strobe_error_q" if name == bit else name for name in found}
        missing = sorted(wanted - found)
        extra = sorted(found - wanted)
        rows.append((label, len(wanted), len(found & wanted), ", ".join(missing) or "none", ", ".join(extra) or "none"))
    return rows


# DESCRIPTION

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def describe(change, layout, tech, start, output, base_netlist, patched_netlist):
    access = pin_access(change, layout, tech)
    review = review_cones(change, base_netlist, patched_netlist)
    lines = [f".. Generated by scripts/eco_change.py (make eco-description) from eco/change.json and {start}.",
             "   Do not edit by hand.", "",
             "Design description of the metal-only change", "-" * 43, "",
             change.spec["about"] + ".",
             f"The change uses {len(change.cells)} cells, moves {len(change.moves)} pins and changes "
             f"{len(change.nets)} nets.", ""]
    lines += ["Cells", "~~~~~", ""]
    rows = []
    for cell in change.spec["cells"]:
        master, location, orient = layout.components[cell["inst"]]
        rows.append((cell["inst"].replace("\\", ""), master, f"{location[0] / 1000:.3f}, {location[1] / 1000:.3f}",
                     cell["function"]))
    lines += [table(("Instance", "Cell", "Place (um)", "Function"), rows), ""]
    lines += ["Pins moved", "~~~~~~~~~~", ""]
    rows = [(inst.replace("\\", ""), pin, old or "none", net) for inst, pin, old, net in change.moves]
    lines += [table(("Instance", "Pin", "From net", "To net"), rows), ""]
    lines += ["Nets changed and their wiring in release 1.3", "~" * 44, "",
              "Lengths are in um and cuts are counted. A net that reaches V5 or above keeps that wiring, and "
              "its new branch is routed on M1 to M5 from a shape on M5 or below.", ""]
    rows = []
    for net in change.nets:
        shapes = wiring(layout.net_text[net], tech) if net in layout.net_text else []
        figures = length_by_layer(shapes)
        metals = " ".join(f"{layer} {figures[layer]:.2f}" for layer in METALS if layer in figures) or "none"
        cuts = " ".join(f"{layer} {figures[layer]}" for layer in CUTS if layer in figures) or "none"
        top = top_layer(shapes) or "none"
        meaning = change.spec["sources"].get(net, "tie" if "_tie_" in net else ("new" if NEW_NET.match(net) else ""))
        rows.append((net, change.role(net), meaning, metals, cuts, top))
    lines += [table(("Net", "Change", "Signal", "Metal (um)", "Cuts", "Top"), rows), ""]
    lines += ["Pin access of the spare pins used", "~" * 33, "",
              "Access points are V1 cuts on the pin's centre line at M2 tracks. A point is free when its M2 landing "
              "keeps 18 nm from every M1 and M2 shape of other nets, the supply rails included.", ""]
    rows = [(inst, pin, own, points, free) for inst, pin, own, points, free in access]
    lines += [table(("Instance", "Pin", "Net in 1.3", "Points", "Free"), rows), ""]
    lines += ["Review against the patched RTL's cone", "~" * 37, "",
              "Registers and ports behind each changed endpoint in the patched RTL's synthesized netlist, against "
              "those behind the change's inputs in the base's netlist, with the spare flop taken as strobe_error_q.", ""]
    lines += [table(("Endpoint", "In the patched cone", "Also behind the change", "Missing", "Extra"), review), ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    unequal = [row[0] for row in review if row[3] != "none" or row[4] != "none"]
    if unequal:
        print("FAIL: the change's sources differ from the patched cone of " + ", ".join(unequal))
        return 1
    blocked = [f"{inst}/{pin}" for inst, pin, own, points, free in access if free == 0]
    if blocked:
        print("FAIL: no free access point on " + " ".join(blocked))
        return 1
    print(f"{len(change.cells)} cells, {len(change.moves)} pins moved, {len(change.nets)} nets changed; "
          f"every spare pin used has a free access point (fewest {min(row[4] for row in access)})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["edits", "describe"])
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the base's routed DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--nets", help="edits: file for the list of changed nets")
    parser.add_argument("--taps", help="edits: file for the list of tapped nets")
    parser.add_argument("--base-netlist", help="describe: the base's final netlist")
    parser.add_argument("--patched-netlist", help="describe: the patched RTL's synthesized netlist")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_path)
        change = Change(args.change, layout)
        if args.command == "edits":
            taps = write_edits(change, layout, Tech(), args.output)
            for net, (distance, layer, box) in sorted(taps.items()):
                print(f"{net} is tapped on {layer} at ({box[0] / 1000:.3f}, {box[1] / 1000:.3f}), "
                      f"{distance / 1000:.1f} um from its new pins")
            if args.nets:
                with open(args.nets, "w") as handle:
                    handle.write("\n".join(change.nets) + "\n")
            if args.taps:
                with open(args.taps, "w") as handle:
                    handle.write("".join(net + "\n" for net in sorted(taps)))
            print(f"{len(change.moves)} pins moved, {len(change.nets)} nets changed")
            return 0
        if not args.base_netlist or not args.patched_netlist:
            parser.error("describe needs --base-netlist and --patched-netlist")
        return describe(change, layout, Tech(), args.def_path, args.output, args.base_netlist, args.patched_netlist)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

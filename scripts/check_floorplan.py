#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import glob
import os
import re
import sys

# SETTINGS AND VIEWS


def flow_settings(paths):
    """The exported settings of the flow's files; a later file's value stands."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size, class, signal pin directions and pin x of every macro in the LEFs."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {"pins": {}, "pin_x": []})
                elif cell is None:
                    continue
                elif words[0] == "SIZE":
                    cell["width"], cell["height"] = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell["pins"][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    cell["pins"].pop(pin, None)
                    pin = pin + " supply"
                elif words[0] == "RECT" and pin and not pin.endswith(" supply"):
                    cell["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin.split()[0]:
                        pin = None
                    elif words[1] in cells:
                        cell = None
    return cells


class Def:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [float(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (float(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        self.status = {}
        section = self.section(text, "COMPONENTS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
                self.status[name] = place.group(1)
            self.components[name] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s", statement)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                self.pins[match.group(1)] = (layer.group(1), float(place.group(1)) / self.units,
                                             float(place.group(2)) / self.units)
            else:
                self.pins[match.group(1)] = None
        self.nets = {}
        self.wires = []
        section = self.section(text, "NETS")
        for statement in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match:
                body = match.group(2).split("+")[0]
                self.nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                for wire in re.finditer(r"(?:ROUTED|NEW) (M\d)\s+((?:\( [-\d* ]+\)\s*)+)", match.group(2)):
                    points = re.findall(r"\( (-?\d+) (-?\d+|\*)", wire.group(2))
                    self.wires.append((wire.group(1), points))
        self.blockages = []
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            box = [float(value) / self.units for value in match.groups()[2:]]
            self.blockages.append((match.group(2) or "PLACEMENT", box))
        self.special = []
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) [^()]*((?:\( [-\d* ]+ \) ?)+)(\S*)",
                                 self.section(text, "SPECIALNETS")):
            self.special.append((match.group(1), float(match.group(2)) / self.units, match.group(3), match.group(4)))
        self.text = text

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] + 1e-3 and box[1] <= other[1] + 1e-3 and box[2] >= other[2] - 1e-3 and box[3] >= other[3] - 1e-3


def cell_box(cells, master, location):
    x, y, orient = location
    width, height = cells[master]["width"], cells[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def macros_under(layout, cells, prefix):
    """Name, master and location of the macros whose instance path begins with prefix, in DEF order."""
    return [(name, master, location) for name, (master, location) in layout.components.items()
            if name.replace("\\", "").startswith(prefix)
            and cells.get(master, {}).get("class", "").startswith("BLOCK")]


def core_of(layout):
    return [min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[1] for row in layout.rows) + 0.27]


# CHECKS


class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'}  {text}")
        if not ok:
            self.faults.append(text)


def check_outline(report, layout, cells, settings):
    core = core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _ in layout.components.values():
        if master not in cells:
            report.check(False, f"cell {master} has no LEF size")
            return
        if cells[master].get("class") == "CORE WELLTAP":
            continue
        used += cells[master]["width"] * cells[master]["height"]
    utilization = used / core_area
    target = float(settings["CORE_UTILIZATION_TARGET"])
    frozen = settings.get("FROZEN_CORE_SIZE", "").split()
    if not frozen:
        report.check(abs(utilization - target) <= 0.005,
                     f"utilization at the floorplan {100 * utilization:.2f}% (target {100 * target:.0f}%, scan flops included)")
    else:
        # Once the outline is frozen, a later netlist moves the utilization
        # and the core must keep its size to the nanometre.
        width, height = (float(size) for size in frozen)
        report.check(abs(core[2] - core[0] - width) < 0.001 and abs(core[3] - core[1] - height) < 0.001,
                     f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um (frozen {width:.3f} x {height:.3f} um)")
        report.check(abs(utilization - target) <= 0.01,
                     f"utilization at the floorplan {100 * utilization:.2f}% (within 1 point of the {100 * target:.0f}% "
                     f"that sized the frozen core, scan flops included)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    target = float(settings["CORE_ASPECT_RATIO_TARGET"])
    report.check(abs(aspect - target) <= 0.01 * target,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, aspect {aspect:.3f} (target {target})")


def keepout_box(layout, settings):
    size = float(settings["KEEPOUT_SIZE"])
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    center_x = layout.die[0] + float(settings["KEEPOUT_X_SHARE"]) * width
    center_y = layout.die[1] + float(settings["KEEPOUT_Y_SHARE"]) * height
    return [center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2]


def check_keepout(report, layout, cells, settings):
    box = keepout_box(layout, settings)
    inside = [name for name, (master, location) in layout.components.items()
              if location and overlaps(cell_box(cells, master, location), box)]
    report.check(not inside, f"keep-out {box[2] - box[0]:.0f} x {box[3] - box[1]:.0f} um at "
                 f"({box[0]:.2f}, {box[1]:.2f}) holds no cell" + (f" ({len(inside)} do, such as {inside[0]})" if inside else ""))
    # The final report drops routing blockages once the block is routed, so a
    # routed layout is held to its wires instead.
    routed = bool(layout.wires)
    for layer in ["PLACEMENT"] + ([] if routed else ["M1", "M2", "M3", "M4", "M5"]):
        covered = any(kind == layer and covers(blockage, box) for kind, blockage in layout.blockages)
        report.check(covered, f"keep-out has a {'placement' if layer == 'PLACEMENT' else layer + ' routing'} blockage")
    low_layers = {"M1", "M2", "M3", "M4", "M5"}
    shapes = 0
    for layer, width, points, _ in layout.special:
        if layer not in low_layers:
            continue
        coordinates = [[float(value) if value != "*" else None for value in point.split()]
                       for point in re.findall(r"\(([^)]*)\)", points)]
        if len(coordinates) == 2:
            (x1, y1), (x2, y2) = coordinates
            x2 = x1 if x2 is None else x2
            y2 = y1 if y2 is None else y2
            half = width / 2
            shape = [min(x1, x2) / layout.units - half, min(y1, y2) / layout.units - half,
                     max(x1, x2) / layout.units + half, max(y1, y2) / layout.units + half]
            if overlaps(shape, box):
                shapes += 1
    report.check(shapes == 0, f"keep-out holds no supply wire on M1 to M5 ({shapes} found)")
    signal = 0
    for layer, points in layout.wires:
        if layer not in low_layers:
            continue
        xs, ys, last_y = [], [], None
        for x, y in points:
            last_y = last_y if y == "*" else float(y)
            xs.append(float(x) / layout.units)
            ys.append(last_y / layout.units)
        if overlaps([min(xs), min(ys), max(xs), max(ys)], box):
            signal += 1
    report.check(signal == 0, f"keep-out holds no signal wire on M1 to M5 ({signal} found, of {len(layout.wires)} wires)")


EDGE_TOLERANCE = 0.1
SITE_WIDTH = 0.054
MATCHERS = "g_matcher["
BUFFERS = "u_sysbuf."


def check_pins(report, layout, cells, settings):
    west, east, south, north = layout.die[0], layout.die[2], layout.die[1], layout.die[3]
    rams = [cell_box(cells, master, location) for _, master, location in macros_under(layout, cells, MATCHERS)
            if location]
    row_east = max((box[2] for box in rams), default=east)
    row_south = min((box[1] for box in rams), default=north)
    width = east - west
    unplaced = [name for name, pin in layout.pins.items() if pin is None]
    report.check(not unplaced, f"every pin is placed ({len(unplaced)} are not)")
    groups = {"payload": [], "symbols": [], "control": []}
    for name, pin in layout.pins.items():
        if pin is None or name in ("VDD", "VSS"):
            continue
        if name.startswith("s_axis_"):
            groups["payload"].append((name, pin))
        elif name.startswith("sym_"):
            groups["symbols"].append((name, pin))
        else:
            groups["control"].append((name, pin))
    wrong = [name for name, (layer, x, _) in groups["payload"] if abs(x - west) > EDGE_TOLERANCE or layer not in ("M4", "M6")]
    report.check(groups["payload"] and not wrong, f"{len(groups['payload'])} payload pins on the west edge, M4 and M6"
                 + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    wrong = [name for name, (layer, x, _) in groups["symbols"] if abs(x - east) > EDGE_TOLERANCE or layer not in ("M4", "M6")]
    report.check(groups["symbols"] and not wrong, f"{len(groups['symbols'])} symbol pins on the east edge, M4 and M6"
                 + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    lanes = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), y)
                   for name, (_, _, y) in groups["symbols"] if name.startswith("sym_data["))
    in_order = all(first[1] < second[1] for first, second in zip(lanes, lanes[1:]))
    report.check(lanes and in_order, "symbol pins in lane order, lane 0 southmost")
    # In the single row the control region is the east fifth; in the paired
    # row it is what lies east of the SRAM row.
    if settings.get("MACRO_PLAN", "row") == "pairs":
        boundary, region = row_east, f"control region east of the SRAM row ({row_east:.2f} um)"
    else:
        boundary, region = west + 0.8 * width, "east fifth"
    wrong = []
    for name, (layer, x, y) in groups["control"]:
        if abs(y - north) > EDGE_TOLERANCE or layer not in ("M5", "M7"):
            wrong.append(name)
        elif x < boundary and layer != "M7":
            wrong.append(name)
    report.check(groups["control"] and not wrong,
                 f"{len(groups['control'])} control, clock, reset and scan pins on the north edge, M5 and M7 in the "
                 f"{region}, M7 west of it" + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    if settings.get("MACRO_PLAN", "row") == "pairs":
        # The westmost SRAM's M4 obstruction leaves no room for an M4 pin
        # beside it, so the payload stays below the row.
        high = [name for name, (_, _, y) in groups["payload"] if y > row_south]
        report.check(groups["payload"] and not high, f"{len(groups['payload'])} payload pins below the SRAM row "
                     f"({row_south:.2f} um)" + (f" ({len(high)} not, such as {high[0]})" if high else ""))
    top = settings["MAX_ROUTING_LAYER"]
    high = [name for name, pin in layout.pins.items() if pin and name not in ("VDD", "VSS")
            and int(pin[0][1:]) > int(top[1:])]
    report.check(not high, f"no signal pin above {top}")


def facing(cells, master, orient):
    """Side that a macro's signal pins face once it is placed in orient."""
    cell = cells[master]
    mean = sum(cell["pin_x"]) / len(cell["pin_x"])
    west = mean < cell["width"] / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_macros(report, layout, cells, settings):
    core = core_of(layout)
    core_width = core[2] - core[0]
    rams = sorted((location, name, master) for name, master, location in macros_under(layout, cells, MATCHERS)
                  if location)
    report.check(len(rams) == 4, f"{len(rams)} matcher SRAMs placed (4 expected)")
    if settings.get("MACRO_PLAN", "row") == "pairs":
        check_paired_row(report, layout, cells, settings, rams, core)
    else:
        check_single_row(report, cells, rams, core)
    if settings.get("BUFFER_PLAN", "stack") == "columns":
        check_banks(report, layout, cells, settings, rams)
    else:
        check_buffers(report, layout, cells, core)


def check_single_row(report, cells, rams, core):
    core_width = core[2] - core[0]
    for location, name, master in rams:
        box = cell_box(cells, master, location)
        upright = location[2] in ("N", "FN")
        report.check(upright and facing(cells, master, location[2]) == "west",
                     f"SRAM {name} upright ({location[2]}) with its pins facing west")
        # Flush within one M4 track, which puts the pins on tracks.
        report.check(-0.001 <= core[3] - box[3] < 0.048,
                     f"SRAM {name} flush with the core's north edge ({core[3] - box[3]:.3f} um below it)")
        # The row keeps to the west four fifths unless four 10 um channels need more.
        span = max(0.8 * core_width, len(rams) * (cells[master]["width"] + 10.0 + SITE_WIDTH))
        report.check(box[2] <= core[0] + span + 0.01,
                     f"SRAM {name} within the row's span of {span:.2f} um from the west "
                     f"({100 * span / core_width:.0f}% of the core; east edge at {box[2] - core[0]:.2f} um)")
    previous_east = core[0]
    for location, name, master in rams:
        box = cell_box(cells, master, location)
        report.check(box[0] - previous_east >= 10.0 - 0.01,
                     f"SRAM {name} has a {box[0] - previous_east:.2f} um channel on its pin side")
        previous_east = box[2]


def check_paired_row(report, layout, cells, settings, rams, core):
    """Two back-to-back pairs around channels A and B, off the keep-out's x range."""
    facings = ["east", "west", "east", "west"]
    boxes = []
    for (location, name, master), wanted in zip(rams, facings):
        box = cell_box(cells, master, location)
        boxes.append(box)
        upright = location[2] in ("N", "FN")
        side = facing(cells, master, location[2])
        report.check(upright and side == wanted, f"SRAM {name} upright ({location[2]}) with its pins facing {wanted}")
        report.check(-0.001 <= core[3] - box[3] < 0.048,
                     f"SRAM {name} flush with the core's north edge ({core[3] - box[3]:.3f} um below it)")
    if len(boxes) != 4:
        return
    report.check(abs(boxes[0][0] - core[0]) < 0.001,
                 f"SRAM {rams[0][1]} against the core's west edge ({boxes[0][0] - core[0]:.3f} um from it)")
    report.check(abs(boxes[2][0] - boxes[1][2]) < 0.001,
                 f"SRAMs {rams[1][1]} and {rams[2][1]} back to back ({boxes[2][0] - boxes[1][2]:.3f} um apart)")
    least = float(settings.get("MACRO_CHANNEL", "10"))
    keepout = keepout_box(layout, settings)
    for label, west_box, east_box in (("A", boxes[0], boxes[1]), ("B", boxes[2], boxes[3])):
        channel = [west_box[2], east_box[0]]
        report.check(channel[1] - channel[0] >= least - 0.01,
                     f"channel {label} {channel[1] - channel[0]:.2f} um wide (at least {least:g})")
        clear = channel[1] <= keepout[0] + 0.001 or channel[0] >= keepout[2] - 0.001
        report.check(clear, f"channel {label} ({channel[0]:.2f} to {channel[1]:.2f} um) clear of the keep-out's "
                     f"x range ({keepout[0]:.2f} to {keepout[2]:.2f} um)")


def check_buffers(report, layout, cells, core):
    core_width = core[2] - core[0]
    buffers = [(name, master, location) for name, master, location in macros_under(layout, cells, BUFFERS) if location]
    report.check(len(buffers) == 2, f"{len(buffers)} label and sign buffers placed (2 expected)")
    for name, master, location in buffers:
        box = cell_box(cells, master, location)
        upright = location[2] in ("N", "FN")
        report.check(upright and facing(cells, master, location[2]) == "east",
                     f"buffer {name} upright ({location[2]}) with its pins facing east")
        center_x, center_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        east_centre = center_x >= core[0] + 0.6 * core_width and core[1] + 0.2 * (core[3] - core[1]) <= center_y <= core[3] - 0.2 * (core[3] - core[1])
        report.check(east_centre, f"buffer {name} in the east centre")


# Slot 0's column stands west with its pins east, slot 1's east with its pins west.
BANK = re.compile(r"u_(label|sign)_bank(\d+)\.")
COLUMNS = (("west", "east"), ("east", "west"))


def check_banks(report, layout, cells, settings, rams):
    banks, others = {}, []
    for name, master, location in macros_under(layout, cells, BUFFERS):
        match = BANK.search(name)
        if match:
            banks[(match.group(1), int(match.group(2)))] = (name, master, location)
        else:
            others.append(name)
    placed = {key: bank for key, bank in banks.items()
              if bank[2] and layout.status.get(bank[0]) in ("PLACED", "FIXED", "FIRM")}
    labels = sum(1 for kind, _ in placed if kind == "label")
    signs = len(placed) - labels
    idle = sorted(bank[0] for key, bank in banks.items() if key not in placed)
    text = f"{labels} label and {signs} sign banks placed (2 and 2 expected"
    if idle:
        text += f", {len(idle)} unplaced, such as {idle[0]}"
    if others:
        text += f", {len(others)} other macros in the buffer, such as {others[0]}"
    report.check(labels == 2 and signs == 2 and not idle and not others, text + ")")

    turned = [f"{name} in {location[2]}" for name, _, location in placed.values() if location[2] not in ("N", "FN")]
    report.check(placed and not turned, f"{len(placed) - len(turned)} of {len(placed)} banks upright or flipped, "
                 f"R0 (N) or MY (FN) only" + (f" ({len(turned)} not, such as {turned[0]})" if turned else ""))

    # Columns and channel
    # A turned bank has already failed, and its pin edge is left out here.
    upright = {key: bank for key, bank in placed.items() if bank[2][2] in ("N", "FN")}
    edges = {}
    for slot, (column, wanted) in enumerate(COLUMNS):
        members = {kind: upright[(kind, slot)] for kind in ("label", "sign") if (kind, slot) in upright}
        if not members:
            print(f"skip  {column} bank column (slot {slot}) has no bank placed upright or flipped")
            continue
        away = [name for name, master, location in members.values() if facing(cells, master, location[2]) != wanted]
        report.check(not away, f"{column} bank column (slot {slot}) with its pins facing {wanted} into the bank channel"
                     + (f" ({len(away)} banks facing away, such as {away[0]})" if away else ""))
        side = 2 if wanted == "east" else 0
        boxes = {kind: cell_box(cells, master, location) for kind, (_, master, location) in members.items()}
        edges[column] = [box[side] for box in boxes.values()]
        if len(boxes) < 2:
            print(f"skip  label bank over sign bank in the {column} column "
                  f"(slot {slot} has one bank placed upright or flipped)")
            continue
        offset = abs(boxes["label"][side] - boxes["sign"][side])
        gap = boxes["label"][1] - boxes["sign"][3]
        report.check(offset < 0.001 and gap >= -0.001,
                     f"label bank over sign bank in the {column} column, slot {slot} (pin edges {offset:.3f} um apart, "
                     f"{gap:.2f} um between the banks)")
    least = float(settings["BANK_CHANNEL"]) - SITE_WIDTH
    if len(edges) == 2:
        west_edge, east_edge = max(edges["west"]), min(edges["east"])
        report.check(east_edge - west_edge >= least - 0.001,
                     f"bank channel {east_edge - west_edge:.2f} um wide between the columns' pin edges "
                     f"({west_edge:.2f} to {east_edge:.2f} um, at least {least:.3f}: BANK_CHANNEL less one site)")

    # Keep-out and SRAM row
    keepout = keepout_box(layout, settings)
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    boxes = {name: cell_box(cells, master, location) for name, master, location in placed.values()}
    inside, nearest = [], None
    for name, box in boxes.items():
        grown = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        if overlaps(grown, keepout):
            inside.append(name)
        clearance = max(keepout[0] - grown[2], grown[0] - keepout[2], keepout[1] - grown[3], grown[1] - keepout[3])
        nearest = clearance if nearest is None else min(nearest, clearance)
    text = f"{len(boxes)} banks clear of the keep-out with their {halo_x:g} x {halo_y:g} um halos"
    if inside:
        text += f" ({len(inside)} not, such as {inside[0]})"
    elif boxes:
        text += f" (nearest halo {nearest:.2f} um from it)"
    report.check(boxes and not inside, text)
    row_south = min((cell_box(cells, master, location)[1] for location, _, master in rams), default=core_of(layout)[3])
    high = [name for name, box in boxes.items() if box[3] > row_south - halo_y + 0.001]
    top = max((box[3] for box in boxes.values()), default=0.0)
    report.check(boxes and not high, f"{len(boxes)} banks south of the SRAM row and its {halo_y:g} um halo (top at "
                 f"{top:.2f} um, row from {row_south:.2f} um" + (f", {len(high)} not, such as {high[0]})" if high else ")"))


# CONNECTIONS

CLOCK_THROUGH = {"CLK": "GCLK", "A": "Y"}
CLOCK_BUFFERS = ("BUF", "HB", "CKBUF", "INV", "CKINV")


class Links:
    """Drivers, loads and ports of the layout's nets, with pin directions from the LEFs."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.driver = {}
        self.loads = {}
        self.pins_of = {}
        self.outputs = {}
        self.port_net = {}
        self.net_port = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    self.port_net[pin] = net
                    self.net_port.setdefault(net, pin)
                    continue
                master = layout.components.get(component, (None,))[0]
                direction = cells.get(master, {"pins": {}})["pins"].get(pin)
                self.pins_of[(component, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                    self.outputs.setdefault(component, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master_of(self, component):
        return self.layout.components[component][0]

    def clock_root(self, component):
        """The port at the root of a register's clock, traced back through gates and buffers."""
        net = self.pins_of.get((component, "CLK"))
        for _ in range(64):
            if net in self.net_port:
                return self.net_port[net]
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            input_pin = "CLK" if self.master_of(source).startswith("ICG") else "A"
            net = self.pins_of.get((source, input_pin))
        return None

    def clock_gate(self, component):
        """The clock gate that drives a register's clock, through clock buffers only."""
        net = self.pins_of.get((component, "CLK"))
        for _ in range(64):
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            master = self.master_of(source)
            if master.startswith("ICG"):
                return source
            if not master.startswith(CLOCK_BUFFERS):
                return None
            net = self.pins_of.get((source, "A"))
        return None

    def drives_something(self, component):
        return any(self.loads.get(net) or net in self.net_port for net in self.outputs.get(component, []))


# SCAN CHAINS


def scan_chains(layout, links):
    """Flops of each chain in order from scan_in, and whether the chain reaches its scan_out."""
    limit = sum(1 for master, _ in layout.components.values() if master.startswith("SDFH")) + 1
    chains = []
    index = 0
    while f"scan_in[{index}]" in layout.pins:
        net = links.port_net.get(f"scan_in[{index}]")
        order = []
        for _ in range(limit):
            # Repair may have put buffers or inverter pairs on a chain's net, also shared with
            # functional loads.
            frontier, visited, next_flops = [net], set(), []
            while frontier:
                current = frontier.pop()
                visited.add(current)
                for component, pin in links.loads.get(current, []):
                    if pin == "SI":
                        next_flops.append(component)
                    elif links.master_of(component).startswith(("BUF", "HB", "INV")):
                        output = links.pins_of.get((component, "Y"))
                        if output and output not in visited:
                            frontier.append(output)
            if len(next_flops) != 1:
                break
            order.append(next_flops[0])
            net = links.pins_of.get((next_flops[0], "QN"))
        # The chain's last net reaches scan_out, perhaps through buffers.
        frontier, visited, ends = [net], set(), set()
        while frontier:
            current = frontier.pop()
            visited.add(current)
            ends.add(current)
            for component, pin in links.loads.get(current, []):
                if links.master_of(component).startswith(("BUF", "HB", "INV")):
                    output = links.pins_of.get((component, "Y"))
                    if output and output not in visited:
                        frontier.append(output)
        chains.append((order, links.port_net.get(f"scan_out[{index}]") in ends))
        index += 1
    return chains


def check_chains(report, layout, links, settings):
    scan_flops = [name for name, (master, _) in layout.components.items() if master.startswith("SDFH")]
    report.check(scan_flops, f"{len(scan_flops)} scan flops in the layout")
    plain = [name for name, (master, _) in layout.components.items() if re.match(r"DFFHQN|DFFHQx|DFFLQ", master)]
    report.check(not plain, f"no plain flop left ({len(plain)}" + (f", such as {plain[0]})" if plain else ")"))

    allotment = settings["SCAN_CHAINS"].split()
    expected_clock = []
    for clock, count in zip(allotment[0::2], allotment[1::2]):
        expected_clock += [clock] * int(count)
    domains = {}
    seen = set()
    chains = scan_chains(layout, links)
    for index, (order, reaches_out) in enumerate(chains):
        clocks = {links.clock_root(flop) for flop in order}
        for flop in order:
            domains[flop] = links.clock_root(flop)
        seen.update(order)
        want = expected_clock[index] if index < len(expected_clock) else None
        report.check(order and reaches_out and clocks == {want},
                     f"chain {index}: {len(order)} flops from scan_in to scan_out, clock {', '.join(sorted(map(str, clocks)))}"
                     f" (expected {want})")
        if order:
            last = order[-1]
            data_net = links.pins_of.get((last, "D"))
            source = links.driver.get(data_net, (None,))[0]
            first_stage = source in domains and domains.get(source) not in (None, domains[last])
            if source and layout.components.get(source, ("",))[0].startswith("SDFH") and not first_stage:
                first_stage = links.clock_root(source) != domains[last]
            report.check(not first_stage, f"chain {index} does not end on a synchronizer's first stage")
    report.check(len(chains) == len(expected_clock), f"{len(chains)} chains (SCAN_CHAINS asks for {len(expected_clock)})")
    missing = [flop for flop in scan_flops if flop not in seen]
    report.check(not missing, f"every scan flop is on a chain ({len(missing)} are not)")


# SPARE GROUPS

SPARE_MIX = {"INV": 2, "BUF": 1, "NAND2": 2, "NOR2": 2, "AOI22": 1, "OAI22": 1, "XOR2": 1, "SDFH": 2, "ICG": 1,
             "TIELO": 1, "TIEHI": 1}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")


def function_of(master):
    return re.sub(r"x(p\d+|\d+)\w*_ASAP7_75t_\w+$", "", master)


def spare_groups(layout, prefix):
    """Cells of each spare group by role, and spare cells named outside the groups' pattern."""
    groups, stray = {}, []
    pattern = re.compile(re.escape(prefix) + r"(g\d+)_(\w+)$")
    for name in layout.components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            groups.setdefault(prefix + match.group(1), {})[match.group(2)] = name
        else:
            stray.append(name)
    return dict(sorted(groups.items())), stray


def group_box(layout, cells, members):
    boxes = [cell_box(cells, layout.components[name][0], layout.components[name][1]) for name in members]
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def judge_group(layout, cells, links, members):
    """Faults of one group against the mix, and the group's clock when it is whole."""
    faults = []
    counts = {}
    for name in members.values():
        function = function_of(layout.components[name][0])
        counts[function] = counts.get(function, 0) + 1
    for function in sorted(set(SPARE_MIX) | set(counts)):
        if counts.get(function, 0) != SPARE_MIX.get(function, 0):
            faults.append(f"{function} {counts.get(function, 0)} of {SPARE_MIX.get(function, 0)}")
    unplaced = [name for name in members.values() if not layout.components[name][1]]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced")
    gates = {name for name in members.values() if function_of(layout.components[name][0]) == "ICG"}
    flops = [name for name in members.values() if function_of(layout.components[name][0]) == "SDFH"]
    for flop in flops:
        if links.clock_gate(flop) not in gates:
            faults.append(f"{flop} not on the group's clock gate")
    clocks = {links.clock_root(flop) for flop in flops}
    if len(clocks) != 1 or None in clocks:
        faults.append(f"clock {', '.join(sorted(map(str, clocks))) or 'none'}")
    return faults, (clocks.pop() if not faults else None)


def spare_uses(layout, links, prefix):
    """Spare cells with a pin on a net other than their group's tie nets, or an output with a load."""
    used = set()
    for (component, pin), net in links.pins_of.items():
        if not component.startswith(prefix):
            continue
        group = component[:component.index("_", len(prefix))]
        if net in (group + "_tie_lo", group + "_tie_hi", group + "_gclk"):
            continue
        master = layout.components[component][0]
        if TIE.match(master) or function_of(master) == "ICG":
            continue
        # A spare flop sits on its chain and clock whether in use or not.
        if function_of(master) == "SDFH" and pin != "D":
            continue
        used.add(component)
    return used


def check_spare_uses(report, layout, links, settings, listed):
    used = spare_uses(layout, links, settings["SPARE_PREFIX"])
    extra = sorted(used - listed)
    idle = sorted(listed - used)
    text = f"the spare cells in use are the {len(listed)} that the change lists ({len(used)} in use"
    if extra:
        text += f", {len(extra)} not listed, such as {extra[0]}"
    if idle:
        text += f", {len(idle)} listed but not in use, such as {idle[0]}"
    report.check(listed and not extra and not idle, text + ")")
    return used


def check_spare_mix(report, layout, cells, links, settings, used=frozenset()):
    prefix = settings["SPARE_PREFIX"]
    groups, stray = spare_groups(layout, prefix)
    whole = {}
    faulty = {}
    taken = {}
    for group, members in groups.items():
        if used & set(members.values()):
            taken[group] = len(used & set(members.values()))
            continue
        faults, clock = judge_group(layout, cells, links, members)
        if faults:
            faulty[group] = faults
        else:
            whole[group] = (clock, group_box(layout, cells, members.values()))
    mix = ", ".join(f"{count} {function}" for function, count in SPARE_MIX.items())
    if groups:
        text = f"{len(whole)} of {len(groups)} spare groups whole ({mix}, the flops on the group's own clock gate)"
        if taken:
            text += " and " + ", ".join(f"{group} with {count} cells in use" for group, count in taken.items())
    else:
        text = f"no spare group (no cell named {prefix}gNN_*)"
    if faulty:
        group, faults = next(iter(faulty.items()))
        text += f" ({len(faulty)} not, such as {group} with {', '.join(faults)})"
    if stray:
        text += f" ({len(stray)} spare cells outside a group, such as {stray[0]})"
    report.check(groups and not faulty and not stray, text)
    return whole


def check_spare_reach(report, layout, cells, links, settings, whole, judged=True):
    reach = float(settings["SPARE_REACH"])
    allotment = settings["SCAN_CHAINS"].split()
    registers = {clock: [] for clock in allotment[0::2]}
    lost = []
    for name, (master, location) in layout.components.items():
        if not REGISTER.match(master) or cells.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        clock = links.clock_root(name)
        if clock is None or not location:
            lost.append(name)
            continue
        box = cell_box(cells, master, location)
        registers.setdefault(clock, []).append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    report.check(not lost, f"every register is placed and clocked from a port ({len(lost)} are not"
                 + (f", such as {lost[0]})" if lost else ")"))
    for clock, members in sorted(registers.items()):
        boxes = [box for group_clock, box in whole.values() if group_clock == clock]
        if not boxes:
            report.check(False, f"no whole spare group on {clock} for its {len(members)} registers")
            continue
        worst, farthest, beyond = 0.0, None, 0
        for name, x, y in members:
            # Manhattan distance to the farthest corner of the group's cells
            nearest = min((max(abs(x - corner_x) + abs(y - corner_y) for corner_x in (box[0], box[2])
                               for corner_y in (box[1], box[3])) for box in boxes))
            if nearest > reach:
                beyond += 1
            if nearest > worst or farthest is None:
                worst, farthest = nearest, name
        text = (f"every {clock} register within {reach:g} um of a whole spare group on {clock} ({len(members)} registers, "
                f"{len(boxes)} groups, farthest {worst:.2f} um at {farthest}" + (f", {beyond} beyond)" if beyond else ")"))
        if judged:
            report.check(members and not beyond, text)
        else:
            print(f"FIGURE {clock} registers: {len(boxes)} whole groups, farthest {worst:.2f} um from one, "
                  f"{beyond} beyond {reach:g} um")


def check_spare_places(report, layout, cells, settings):
    prefix = settings["SPARE_PREFIX"]
    spares = [(name, master, location) for name, (master, location) in layout.components.items()
              if name.startswith(prefix)]
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    edge = float(settings["SPARE_EDGE"])
    barred = [("in the keep-out", "", keepout_box(layout, settings))]
    barred += [("in placement blockages", "", box) for kind, box in layout.blockages if kind == "PLACEMENT"]
    taps = 0
    for name, (master, location) in layout.components.items():
        if not location or master not in cells:
            continue
        kind = cells[master].get("class", "")
        box = cell_box(cells, master, location)
        if kind.startswith("BLOCK"):
            barred.append(("in macro halos", f" at {name}",
                           [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]))
        elif kind == "CORE WELLTAP":
            barred.append(("over tapcells", f" on {name}", box))
            taps += 1
    core = core_of(layout)
    inner = [core[0] + edge, core[1] + edge, core[2] - edge, core[3] - edge]
    wrong = {}
    margin = 1e-3
    for name, master, location in spares:
        if not location or master not in cells:
            wrong.setdefault("unplaced or of no LEF view", []).append(name)
            continue
        box = cell_box(cells, master, location)
        if box[0] < inner[0] - margin or box[1] < inner[1] - margin or box[2] > inner[2] + margin or box[3] > inner[3] + margin:
            wrong.setdefault("in the edge rows", []).append(name)
            continue
        shrunk = [box[0] + margin, box[1] + margin, box[2] - margin, box[3] - margin]
        for kind, where, other in barred:
            if overlaps(shrunk, other):
                wrong.setdefault(kind, []).append(name + where)
                break
    text = (f"{len(spares)} spare cells clear of the keep-out, the macro halos ({halo_x:g} x {halo_y:g} um), "
            f"the {edge:g} um edge rows and {taps} tapcells" if spares else "no spare cell placed")
    if wrong:
        text += " (" + ", ".join(f"{len(names)} {kind}, such as {names[0]}" for kind, names in sorted(wrong.items())) + ")"
    report.check(spares and not wrong, text)


def check_dead_cells(report, layout, cells, links, settings):
    prefix = settings["SPARE_PREFIX"]
    dead, unknown, judged = [], set(), 0
    for name, (master, _) in layout.components.items():
        if master not in cells:
            unknown.add(master)
            continue
        if name.startswith(prefix) or TIE.match(master):
            continue
        if "OUTPUT" not in cells[master]["pins"].values():
            continue
        judged += 1
        if not links.drives_something(name):
            dead.append(name)
    text = f"every one of {judged} cells with outputs, spares and tie cells aside, drives a load or a port ({len(dead)} do not"
    text += f", such as {dead[0]})" if dead else ")"
    if unknown:
        text += f" ({len(unknown)} masters have no LEF view, such as {sorted(unknown)[0]})"
    report.check(judged and not dead and not unknown, text)


def check_layers(report, settings):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(int(high[1:]) <= 7 and int(low[1:]) >= 1, f"signals route on {low} to {high}, within M1 to M7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF after placement")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, for the utilization")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings file, and then the revision's (given once each; "
                        "flow/config.mk and flow/revision_c.mk if none)")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    parser.add_argument("--used-spares", help="JSON of a metal-only change: its spare cells are in use, and "
                        "the reach after it is a figure")
    args = parser.parse_args()

    report = Report()
    settings = flow_settings(args.settings or ["flow/config.mk", "flow/revision_c.mk"])
    needed = ["CORE_UTILIZATION_TARGET", "CORE_ASPECT_RATIO_TARGET", "KEEPOUT_SIZE", "KEEPOUT_X_SHARE",
              "KEEPOUT_Y_SHARE", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "MACRO_ROWS_HALO_X",
              "MACRO_ROWS_HALO_Y", "SPARE_PREFIX", "SPARE_REACH", "SPARE_EDGE"]
    if settings.get("BUFFER_PLAN") == "columns":
        needed.append("BANK_CHANNEL")
    missing = [name for name in needed if name not in settings]
    if missing:
        print(f"FAIL  settings lack {' '.join(missing)}")
        return 1
    cells = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    check_outline(report, floorplan, cells, settings)
    check_keepout(report, placed, cells, settings)
    check_pins(report, placed, cells, settings)
    check_macros(report, placed, cells, settings)
    check_layers(report, settings)
    links = Links(placed, cells)
    if not args.no_chains:
        check_chains(report, placed, links, settings)
    used = set()
    if args.used_spares:
        with open(args.used_spares) as handle:
            listed = {cell["inst"] for cell in json.load(handle)["cells"] if cell["inst"].startswith(settings["SPARE_PREFIX"])}
        used = check_spare_uses(report, placed, links, settings, listed)
    whole = check_spare_mix(report, placed, cells, links, settings, used)
    check_spare_reach(report, placed, cells, links, settings, whole, judged=not args.used_spares)
    check_spare_places(report, placed, cells, settings)
    check_dead_cells(report, placed, cells, links, settings)

    print(f"{len(report.faults)} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())

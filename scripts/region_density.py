#!/usr/bin/env python3
"""Row density, units and router congestion in each region of a placed block, with a density picture."""

import argparse
import csv
import glob
import math
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SKIPPED = re.compile(r"FILLER|DECAP|TAPCELL")
BAND_DEPTH = 10.0
KEEPOUT_MARGIN = 6.0
PICTURE_WIDTH = 800
NUMBER = r"(-?\d+(?:\.\d+)?)"
BBOX = re.compile(rf"bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\)")
NEEDED = ["KEEPOUT_SIZE", "KEEPOUT_X_SHARE", "KEEPOUT_Y_SHARE", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
          "SPARE_PREFIX", "MACRO_PLAN"]


class Failure(Exception):
    pass


# REGIONS


def region_of(regions, x, y):
    """Index of the first region that holds the point; the last one holds everything."""
    for index, (_, boxes) in enumerate(regions):
        if not boxes or any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return index


def find_regions(layout, cells, settings):
    core = floorplan.core_of(layout)
    rams, buffers = [], []
    for name, (master, location) in layout.components.items():
        if not location or not cells[master].get("class", "").startswith("BLOCK"):
            continue
        path = name.replace("\\", "")
        if path.startswith("g_matcher["):
            rams.append((floorplan.cell_box(cells, master, location), master, location[2]))
        elif path.startswith("u_sysbuf."):
            buffers.append(floorplan.cell_box(cells, master, location))
        else:
            raise Failure(f"macro {path} is neither in a matcher nor in u_sysbuf")
    if not rams:
        raise Failure("no matcher SRAM placed in the layout")
    if not buffers:
        raise Failure("no label or sign buffer placed in the layout")
    rams.sort()
    bottom = min(box[1] for box, _, _ in rams)
    row_east = max(box[2] for box, _, _ in rams)

    # Channels on the pin sides
    gaps = []
    for index, (box, master, orient) in enumerate(rams):
        if floorplan.facing(cells, master, orient) == "west":
            gap = (rams[index - 1][0][2] if index else core[0], box[0])
        else:
            gap = (box[2], rams[index + 1][0][0] if index + 1 < len(rams) else core[2])
        if gap not in [known for known, _ in gaps]:
            gaps.append((gap, index))
    paired = settings["MACRO_PLAN"] == "pairs"
    regions = []
    for number, ((west, east), index) in enumerate(gaps):
        label = chr(ord("A") + number) if paired else str(index)
        regions.append((f"channel {label}", [[west, bottom, east, core[3]]]))

    # Control, band, keep-out ring and buffers
    keepout = floorplan.keepout_box(layout, settings)
    west, south, east, north = keepout
    grown = [west - KEEPOUT_MARGIN, south - KEEPOUT_MARGIN, east + KEEPOUT_MARGIN, north + KEEPOUT_MARGIN]
    ring = [[grown[0], grown[1], grown[2], south], [grown[0], north, grown[2], grown[3]],
            [grown[0], south, west, north], [east, south, grown[2], north]]
    if settings.get("BUFFER_PLAN", "stack") == "columns":
        columns = [min(box[0] for box in buffers), min(box[1] for box in buffers),
                   max(box[2] for box in buffers), max(box[3] for box in buffers)]
        buffer_region = ("bank columns", [columns])
    else:
        front = min(box[0] for box in buffers)
        buffer_region = ("in front of the buffers", [[front, core[1], core[2], bottom - BAND_DEPTH]])
    regions += [("control region", [[row_east, bottom, core[2], core[3]]]),
                ("band south of the row", [[core[0], bottom - BAND_DEPTH, core[2], bottom]]),
                ("around the keep-out", ring),
                buffer_region,
                ("rest of the core", [])]
    return regions, [box for box, _, _ in rams] + buffers, keepout


# FREE ROW AREA


class Raster:
    """Free row area on a grid of one site by one row, with each grid cell's region."""

    def __init__(self, layout, cells, settings, regions):
        self.origin = layout.die[:2]
        heights = sorted({row[1] for row in layout.rows})
        self.pitch = (floorplan.SITE_WIDTH, min((b - a for a, b in zip(heights, heights[1:])), default=0.27))
        self.columns = math.ceil((layout.die[2] - layout.die[0]) / self.pitch[0] - 1e-6)
        self.lines = math.ceil((layout.die[3] - layout.die[1]) / self.pitch[1] - 1e-6)
        self.free = [bytearray(self.columns) for _ in range(self.lines)]
        for x0, y, x1 in layout.rows:
            first, last = self.span(x0, x1, 0)
            self.free[self.span(y, y + self.pitch[1], 1)[0]][first:last] = b"\x01" * (last - first)

        halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
        blocked = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
        for master, location in layout.components.values():
            if location and cells[master].get("class", "").startswith("BLOCK"):
                box = floorplan.cell_box(cells, master, location)
                blocked.append([box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y])
        for box in blocked:
            self.paint(self.free, box, 0)

        # Paint the regions last to first, so that the first region holding a
        # grid cell keeps it, as for the cells.
        self.labels = [bytearray([len(regions) - 1]) * self.columns for _ in range(self.lines)]
        for index in reversed(range(len(regions) - 1)):
            for box in regions[index][1]:
                self.paint(self.labels, box, index)

    def span(self, low, high, axis):
        """Grid cells whose centres lie in [low, high) along one axis."""
        size = self.columns if axis == 0 else self.lines
        first, last = (math.ceil((value - self.origin[axis]) / self.pitch[axis] - 0.5 - 1e-6) for value in (low, high))
        return max(0, min(first, size)), max(0, min(last, size))

    def paint(self, grid, box, value):
        first, last = self.span(box[0], box[2], 0)
        for line in range(*self.span(box[1], box[3], 1)):
            grid[line][first:last] = bytes([value]) * (last - first)

    def tally(self, region_count, bin_size, bins_x, bins_y):
        """Free area of each region and of each density bin."""
        area = self.pitch[0] * self.pitch[1]
        by_region = [0.0] * region_count
        by_bin = [[0.0] * bins_x for _ in range(bins_y)]
        column_bin = [min(bins_x - 1, int((index + 0.5) * self.pitch[0] / bin_size)) for index in range(self.columns)]
        for line in range(self.lines):
            row_bins = by_bin[min(bins_y - 1, int((line + 0.5) * self.pitch[1] / bin_size))]
            for column, (free, label) in enumerate(zip(self.free[line], self.labels[line])):
                if free:
                    by_region[label] += area
                    row_bins[column_bin[column]] += area
        return by_region, by_bin


# CELLS AND CONGESTION


def unit_of(name, prefix):
    if name.startswith(prefix):
        return "spares"
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "(top)"


def read_congestion(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("violation type:"):
                entries.append({"line": number})
            elif not text or (entries and text.startswith("srcs:")):
                continue
            elif entries and text.startswith("comment:"):
                match = re.search(r"\bcapacity:(\d+) usage:(\d+)", text)
                if not match:
                    raise Failure(f"{path}:{number}: cannot read the capacity and usage in '{text}'")
                entries[-1]["overflow"] = int(match.group(2)) - int(match.group(1))
            elif entries and text.startswith("bbox"):
                match = BBOX.match(text)
                if not match:
                    raise Failure(f"{path}:{number}: cannot read the bbox in '{text}'")
                entries[-1]["box"] = [float(value) for value in match.groups()]
            else:
                raise Failure(f"{path}:{number}: cannot read '{text}'")
    for entry in entries:
        if "overflow" not in entry or "box" not in entry:
            raise Failure(f"{path}:{entry['line']}: entry without both a comment and a bbox")
    return entries


# PICTURE

RAMP = [(0.0, (20, 24, 60)), (0.4, (40, 80, 160)), (0.7, (30, 160, 140)), (1.0, (250, 230, 80))]
NO_ROWS = (0, 0, 0)
MACRO = (120, 120, 120)
OUTLINE = (210, 210, 210)
KEEPOUT = (255, 150, 0)
CONGESTION = (255, 0, 0)


def ramp(density):
    density = min(max(density, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if density <= high:
            share = (density - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(start, end))


class Picture:
    def __init__(self, die):
        self.die = die
        self.scale = PICTURE_WIDTH / (die[2] - die[0])
        self.width = PICTURE_WIDTH
        self.height = round((die[3] - die[1]) * self.scale)
        self.pixels = [bytearray(self.width * 3) for _ in range(self.height)]

    def fill(self, box, colour):
        left = max(0, round((box[0] - self.die[0]) * self.scale))
        right = min(self.width, max(left + 1, round((box[2] - self.die[0]) * self.scale)))
        top = max(0, round((self.die[3] - box[3]) * self.scale))
        bottom = min(self.height, max(top + 1, round((self.die[3] - box[1]) * self.scale)))
        for line in range(top, bottom):
            self.pixels[line][3 * left:3 * right] = bytes(colour) * (right - left)

    def shade(self, raster, colours, bin_size):
        """Each pixel on free rows in its bin's colour, the rest left dark."""
        columns = [min(raster.columns - 1, int(((px + 0.5) / self.scale) / raster.pitch[0]))
                   for px in range(self.width)]
        bins = [int(((px + 0.5) / self.scale) / bin_size) for px in range(self.width)]
        for py in range(self.height):
            y = (self.height - py - 0.5) / self.scale
            line = min(raster.lines - 1, int(y / raster.pitch[1]))
            free, row_colours, pixels = raster.free[line], colours[int(y / bin_size)], self.pixels[py]
            for px in range(self.width):
                if free[columns[px]]:
                    pixels[3 * px:3 * px + 3] = row_colours[bins[px]]

    def outline(self, box, colour, thickness):
        edge = thickness / self.scale
        for side in ([box[0], box[1], box[2], box[1] + edge], [box[0], box[3] - edge, box[2], box[3]],
                     [box[0], box[1], box[0] + edge, box[3]], [box[2] - edge, box[1], box[2], box[3]]):
            self.fill(side, colour)

    def write(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


# MAIN


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF after placement, global placement or the final DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="the flow's settings file, then the revision's")
    parser.add_argument("--congestion", help="the global router's congestion report")
    parser.add_argument("--png")
    parser.add_argument("--csv")
    parser.add_argument("--bin", type=float, default=5.0, help="side of a density bin in um")
    args = parser.parse_args()
    if args.bin <= 0:
        parser.error("--bin must be above 0")
    try:
        report(args)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1
    return 0


def report(args):
    # Inputs
    try:
        settings = floorplan.flow_settings(args.settings)
    except OSError as error:
        raise Failure(f"cannot read the settings: {error}")
    missing = [name for name in NEEDED if name not in settings]
    if missing:
        raise Failure(f"settings lack {' '.join(missing)}")
    cells = floorplan.read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    if not cells:
        raise Failure(f"no LEF macro in {args.lef_dir}")
    try:
        layout = floorplan.Def(args.layout)
    except OSError as error:
        raise Failure(f"cannot read {args.layout}: {error.strerror}")
    except (AttributeError, ValueError):
        raise Failure(f"{args.layout} has no UNITS or DIEAREA that reads as a DEF")
    if not layout.rows:
        raise Failure(f"{args.layout} has no rows")
    if not layout.components:
        raise Failure(f"{args.layout} has no components")
    unknown = sorted({master for master, _ in layout.components.values() if master not in cells})
    if unknown:
        raise Failure(f"{len(unknown)} masters have no LEF view, such as {unknown[0]}")
    unplaced = [name for name, (_, location) in layout.components.items() if not location]
    if unplaced:
        raise Failure(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
    entries = read_congestion(args.congestion) if args.congestion else None

    # Free area
    regions, macros, keepout = find_regions(layout, cells, settings)
    bins_x = math.ceil((layout.die[2] - layout.die[0]) / args.bin)
    bins_y = math.ceil((layout.die[3] - layout.die[1]) / args.bin)
    raster = Raster(layout, cells, settings, regions)
    free, bin_free = raster.tally(len(regions), args.bin, bins_x, bins_y)
    empty = [name for (name, _), area in zip(regions, free) if area <= 0]
    if empty:
        raise Failure(f"no free row area in {', '.join(empty)}")

    # Cell area by region, unit and bin
    used = [0.0] * len(regions)
    units = [{} for _ in regions]
    bin_used = [[0.0] * bins_x for _ in range(bins_y)]
    for name, (master, location) in layout.components.items():
        cell = cells[master]
        if not cell.get("class", "").startswith("CORE") or cell["class"] == "CORE WELLTAP" or SKIPPED.search(master):
            continue
        box = floorplan.cell_box(cells, master, location)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = cell["width"] * cell["height"]
        index = region_of(regions, x, y)
        used[index] += area
        unit = unit_of(name, settings["SPARE_PREFIX"])
        units[index][unit] = units[index].get(unit, 0.0) + area
        bin_x = min(bins_x - 1, max(0, int((x - layout.die[0]) / args.bin)))
        bin_y = min(bins_y - 1, max(0, int((y - layout.die[1]) / args.bin)))
        bin_used[bin_y][bin_x] += area

    # Region table
    table = []
    for index, (name, _) in enumerate(regions):
        largest = sorted(units[index].items(), key=lambda item: -item[1])[:3]
        shares = ", ".join(f"{unit} {100 * area / used[index]:.0f}%" if area >= 0.005 * used[index] else f"{unit} <1%"
                           for unit, area in largest)
        table.append([name, free[index], used[index], 100 * used[index] / free[index], shares or "-"])
    if entries is not None:
        for row in table:
            row += [0, 0]
        for entry in entries:
            box = entry["box"]
            row = table[region_of(regions, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)]
            row[5] += 1
            row[6] += entry["overflow"]
    print(f"{args.layout}")
    print(f"{'region':<24} {'free um2':>9} {'cells um2':>9} {'density':>8}  top units")
    for name, free_area, cell_area, density, shares, *_ in table:
        print(f"{name:<24} {free_area:9.1f} {cell_area:9.1f} {density:7.1f}%  {shares}")
    print(f"{'block':<24} {sum(free):9.1f} {sum(used):9.1f} {100 * sum(used) / sum(free):7.1f}%")

    # Densest bins
    # Bins with less than a quarter of their area in free rows are left out:
    # a cell whose centre falls in such a sliver swamps its density.
    least = 0.25 * args.bin * args.bin
    ranked = sorted(((bin_used[j][i] / bin_free[j][i], i, j) for j in range(bins_y) for i in range(bins_x)
                     if bin_free[j][i] >= least), reverse=True)
    print(f"\ndensest {args.bin:g} um bins (x, y of the lower left corner in um)")
    for density, i, j in ranked[:5]:
        x, y = layout.die[0] + i * args.bin, layout.die[1] + j * args.bin
        print(f"  ({x:6.1f}, {y:6.1f})  {100 * density:6.1f}%  {bin_used[j][i]:6.1f} of {bin_free[j][i]:6.1f} um2")

    # Congestion
    if entries is not None:
        print(f"\ncongestion of the router, {len(entries)} entries")
        print(f"{'region':<24} {'entries':>7} {'overflow':>8}")
        for row in table:
            print(f"{row[0]:<24} {row[5]:7d} {row[6]:8d}")

    # Outputs
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["region", "free_um2", "cells_um2", "density_pct", "top_units"]
                            + (["congestion_entries", "overflow"] if entries is not None else []))
            for name, free_area, cell_area, density, shares, *congestion in table:
                writer.writerow([name, f"{free_area:.2f}", f"{cell_area:.2f}", f"{density:.2f}", shares] + congestion)
    if args.png:
        colours = [[bytes(ramp(bin_used[j][i] / bin_free[j][i]) if bin_free[j][i] > 0 else NO_ROWS)
                    for i in range(bins_x)] for j in range(bins_y)]
        draw(args.png, layout, raster, colours, args.bin, regions, macros, keepout, entries or [])


def draw(path, layout, raster, colours, bin_size, regions, macros, keepout, entries):
    picture = Picture(layout.die)
    picture.shade(raster, colours, bin_size)
    for box in macros:
        picture.fill(box, MACRO)
    for _, boxes in regions[:-1]:
        picture.outline([min(box[0] for box in boxes), min(box[1] for box in boxes),
                         max(box[2] for box in boxes), max(box[3] for box in boxes)], OUTLINE, 1)
    picture.outline(keepout, KEEPOUT, 2)
    for entry in entries:
        box = entry["box"]
        x, y, half = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 2.5 / picture.scale
        picture.fill([x - half, y - half, x + half, y + half], CONGESTION)
    picture.write(path)


if __name__ == "__main__":
    sys.exit(main())

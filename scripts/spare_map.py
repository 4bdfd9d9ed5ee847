#!/usr/bin/env python3
"""Write the spare-cell map of a final layout as reStructuredText."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import check_floorplan as floorplan

TIE_LEVEL = {"TIELO": "low", "TIEHI": "high"}


def root_port(links, net):
    """The port behind a net, back through buffers and clock gates, or None."""
    for _ in range(64):
        if net in links.net_port:
            return links.net_port[net]
        if net not in links.driver:
            return None
        source, _ = links.driver[net]
        master = links.master_of(source)
        if master.startswith("ICG"):
            net = links.pins_of.get((source, "CLK"))
        elif master.startswith(floorplan.CLOCK_BUFFERS):
            net = links.pins_of.get((source, "A"))
        else:
            return None
    return None


def input_source(links, members, component, pin):
    """What one input of a spare cell is connected to, in a few words."""
    net = links.pins_of.get((component, pin))
    if net is None:
        return "open"
    if pin == "SI":
        return "chain"
    source = links.driver.get(net, (None, None))[0]
    if source in members.values():
        function = floorplan.function_of(links.master_of(source))
        if function in TIE_LEVEL:
            return TIE_LEVEL[function]
        role = next(role for role, name in members.items() if name == source)
        return f"{role} {links.driver[net][1]}"
    port = root_port(links, net)
    if port in ("clk", "ctrl_clk"):
        return "group clock"
    reset = reset_source(links, net)
    if reset:
        return reset
    return port or "logic"


def reset_source(links, net):
    """The reset synchronizer behind a net through buffers and inverters, as its active-high output."""
    inversions = 0
    for _ in range(16):
        source, _pin = links.driver.get(net, (None, None))
        if source is None:
            return None
        match = re.match(r"(u_\w+_reset_sync)\.u_bypass$", source.replace("\\", ""))
        if match:
            return f"{match.group(1)} reset" if inversions % 2 else None
        master = links.master_of(source)
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        elif not master.startswith(("BUF", "HB", "CKBUF")):
            return None
        net = links.pins_of.get((source, "A"))
        if net is None:
            return None
    return None


def chain_places(layout, links):
    places = {}
    for index, (order, _) in enumerate(floorplan.scan_chains(layout, links)):
        for position, flop in enumerate(order, 1):
            places[flop] = (index, position, len(order))
    return places


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", default="Spare-cell map")
    parser.add_argument("--used-spares", help="JSON of a metal-only change, whose spare cells are marked as in use")
    args = parser.parse_args()

    for path in (args.layout, args.settings):
        if not os.path.isfile(path):
            print(f"spare_map: FAIL no file {path}")
            return 1
    settings = floorplan.flow_settings(args.settings)
    if "SPARE_PREFIX" not in settings:
        print(f"spare_map: FAIL {args.settings} sets no SPARE_PREFIX")
        return 1
    cells = floorplan.read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    if not cells:
        print(f"spare_map: FAIL no LEF in {args.lef_dir}")
        return 1
    try:
        layout = floorplan.Def(args.layout)
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare_map: FAIL {args.layout} is not a readable DEF ({type(error).__name__}: {error})")
        return 1
    unknown = sorted({master for master, _ in layout.components.values() if master not in cells})
    if unknown:
        print(f"spare_map: FAIL {len(unknown)} masters have no LEF view, such as {unknown[0]}")
        return 1
    links = floorplan.Links(layout, cells)
    groups, stray = floorplan.spare_groups(layout, settings["SPARE_PREFIX"])
    if not groups:
        print(f"spare_map: FAIL no spare group in {args.layout}")
        return 1
    places = chain_places(layout, links)
    used = {}
    if args.used_spares:
        with open(args.used_spares) as handle:
            used = {cell["inst"]: cell["function"] for cell in json.load(handle)["cells"]
                    if cell["inst"].startswith(settings["SPARE_PREFIX"])}
        missing = sorted(name for name in used if name not in layout.components)
        if missing:
            print(f"spare_map: FAIL the change names {missing[0]}, which the layout lacks")
            return 1

    # GROUPS
    rows, faulty = [], []
    roles = collections.defaultdict(lambda: {"masters": collections.Counter(), "inputs": collections.Counter()})
    for group, members in groups.items():
        in_use = [name for name in members.values() if name in used]
        faults, _ = floorplan.judge_group(layout, cells, links, members)
        if faults and not in_use:
            faulty.append(f"{group} ({', '.join(faults)})")
        placed = [name for name in members.values() if layout.components[name][1]]
        box = floorplan.group_box(layout, cells, placed) if placed else None
        flops = sorted(role for role, name in members.items() if links.master_of(name).startswith("SDFH"))
        clocks = sorted({str(links.clock_root(members[role])) for role in flops})
        gates = [name for name in members.values() if links.master_of(name).startswith("ICG")]
        chains = []
        for role in flops[:2]:
            if members[role] in places:
                index, position, length = places[members[role]]
                chains.append(f"{index}, {position} of {length}")
            else:
                chains.append("not traced")
        chains += ["none"] * (2 - len(chains))
        span_x, span_y = (f"{box[0]:.3f} to {box[2]:.3f}", f"{box[1]:.3f} to {box[3]:.3f}") if box else ("unplaced",) * 2
        rows.append([group, ", ".join(clocks) or "none", span_x, span_y, *chains, ", ".join(gates) or "none"]
                    + ([f"{len(in_use)} cells" if in_use else "none"] if used else []))
        if in_use:
            continue
        for role, name in sorted(members.items()):
            master = links.master_of(name)
            roles[role]["masters"][master] += 1
            sources = collections.defaultdict(list)
            for pin, direction in sorted(cells[master]["pins"].items()):
                if direction == "INPUT":
                    sources[input_source(links, members, name, pin)].append(pin)
            described = ", ".join(f"{' '.join(pins)} {source}"
                                  for source, pins in sorted(sources.items(), key=lambda item: item[1][0]))
            roles[role]["inputs"][described or "none"] += 1

    # MIX
    mix_rows = []
    for role, seen in sorted(roles.items(), key=lambda item: (item[0][:-1], item[0])):
        masters = seen["masters"].most_common()
        cell = masters[0][0] if len(masters) == 1 else ", ".join(f"{master} in {count}" for master, count in masters)
        inputs, count = seen["inputs"].most_common(1)[0]
        unused = len(groups) - len({name.rsplit("_", 1)[0] for name in used})
        mix_rows.append([role, cell, inputs if count == unused else f"{inputs} ({unused - count} groups differ)"])

    lines = [
        f".. Generated by scripts/spare_map.py from {args.layout}. Do not edit by hand.",
        "",
        args.title,
        "-" * len(args.title),
        "",
        "This map is generated by scripts/spare_map.py (make spare-map) from the final layout and must not be "
        "edited by hand.",
        f"The layout holds {len(groups)} spare groups for metal-only changes, "
        + " and ".join(f"{count} on {clock}" for clock, count in sorted(collections.Counter(row[1] for row in rows).items()))
        + ". Coordinates are the bounding box of each group's cells in um. A chain place counts the flops from the chain's scan_in, starting at 1.",
        "",
    ]
    lines += table(["Group", "Clock", "x (um)", "y (um)", "flop0 chain, place", "flop1 chain, place", "Clock gate"]
                   + (["In use"] if used else []), rows)
    lines += [
        "",
        "Every group holds the cells below. The gate outputs drive nothing. A low or high input is tied to the "
        "group's own tie cell, and the group clock is clk or ctrl_clk as the table above gives.",
        "",
    ]
    lines += table(["Role", "Cell", "Inputs tied to"], mix_rows)
    if used:
        lines += ["", f"The metal-only change of release 1.4 uses the {len(used)} spare cells below. Their groups are "
                  "no longer whole, and the mix above is that of the groups left whole.", ""]
        lines += table(["Cell", "Master", "Function"],
                       [[name, links.master_of(name), function] for name, function in sorted(used.items())])
    if faulty or stray:
        lines += ["", "The following do not hold the full mix:", ""]
        lines += [f"- {text}" for text in faulty + [f"{name} (outside a group)" for name in stray]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_map: wrote {args.out} with {len(groups)} groups"
          + (f", {len(faulty) + len(stray)} of them not whole" if faulty or stray else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())

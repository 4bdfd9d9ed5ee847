#!/usr/bin/env python3
"""Plant one fault in a copy of a netlist, DEF, power table, abstract, timing model or RTL file, for a check to fail on."""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

NETLIST_FAULTS = ("scan-enable-stuck", "output-floating", "clock-gates-bypassed", "sym-data-unmasked",
                  "data-open")
DEF_FAULTS = ("wire-in-keepout", "all-slvt", "clock-buffers-upsized")
TABLE_FAULTS = ("table-short",)
LEF_FAULTS = ("pin-moved", "obstruction-cut", "pin-order-swapped")
LIBERTY_FAULTS = ("arc-late",)
RTL_FAULTS = ("first-read-late",)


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


def data_open(text, register):
    """The D pin of the one flop whose name holds REGISTER is left unconnected, as an open wire would leave it."""
    flops = [match for match in re.finditer(r"^\s*\w*DF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
             if register in match.group(1)]
    if len(flops) != 1:
        raise SystemExit(f"{len(flops)} flops named with {register} in the netlist, not one")
    flop = flops[0]
    body = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D()", flop.group(2), count=1)
    if body == flop.group(2):
        raise SystemExit(f"flop {flop.group(1)} has no D connection")
    print(f"D of {flop.group(1)} left open")
    return text[:flop.start(2)] + body + text[flop.end(2):]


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


def cell_functions(lib_dir):
    """Output pins and their functions, as Python expressions, of the kit's combinational cells at every Vt."""
    paths = [path for group in ("AO", "OA", "INVBUF", "SIMPLE")
             for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))]
    if len(paths) != 4:
        raise SystemExit(f"the kit's RVT libraries are missing under {lib_dir}")
    functions = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        for cell in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
            name = cell[:cell.index(")")].strip()
            outputs = {}
            for pin, body in re.findall(r"^\s*pin\s*\((\w+)\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", cell, re.M | re.S):
                function = re.search(r'^\s*function\s*:\s*"([^"]*)"', body, re.M)
                if re.search(r"direction\s*:\s*output", body) and function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
                    outputs[pin] = compile(expression, name, "eval")
            if outputs:
                for suffix in ("R", "L", "SL"):
                    functions[re.sub(r"_R$", "_" + suffix, name)] = outputs
    return functions


def netlist_cells(text, functions):
    """Cells with their pins, and the cell and pin that drive each net from a combinational output."""
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name = match.group(1), match.group(2)
        pins = [(pin_match.group(1), pin_match.group(2), pin_match.span(2))
                for pin_match in re.finditer(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3))]
        cells[name] = (master, pins, match.start(3))
        for pin, net, _ in pins:
            if pin in functions.get(master, {}):
                driver[net] = (name, pin)
    return cells, driver


def sym_data_mask(text, functions):
    """Each sym_data port bit with the output of its group register, and the other sources of the port cones."""
    cells, driver = netlist_cells(text, functions)
    found = []
    for name, (master, pins, _) in cells.items():
        match = re.search(r"u_mapper\.g_output\[(\d+)\]\.sym_data_q\[(\d+)\]", name)
        if not match:
            continue
        outputs = [(pin, net) for pin, net, _ in pins if pin in ("Q", "QN")]
        if len(outputs) != 1:
            raise SystemExit(f"{name} has no single Q or QN connection")
        found.append((int(match.group(1)), int(match.group(2)), name, outputs[0][1], outputs[0][0] == "QN"))
    group_bits = 1 + max((index for _, index, _, _, _ in found), default=-1)
    registers = {}
    for group, index, name, output, inverted in found:
        bit = group_bits * group + index
        if bit in registers:
            raise SystemExit(f"two registers hold sym_data[{bit}]")
        registers[bit] = (name, output, inverted)
    if not registers or sorted(registers) != list(range(len(registers))):
        raise SystemExit(f"the sym_data group registers found are {len(registers)}, not one for each bit")

    sources = {}

    def cone_sources(net):
        if net not in sources:
            sources[net] = set()
            if re.fullmatch(r"1'b[01]", net):
                pass
            elif net not in driver:
                sources[net] = {net}
            else:
                name, _ = driver[net]
                master, pins, _ = cells[name]
                sources[net] = set().union(*[cone_sources(other) for pin, other, _ in pins
                                             if pin not in functions[master]])
        return sources[net]

    sys.setrecursionlimit(100000)
    ports = {bit: f"sym_data[{bit}]" for bit in registers}
    for bit, port in ports.items():
        if port not in driver:
            raise SystemExit(f"no combinational cell drives {port}")
        if registers[bit][1] not in cone_sources(port):
            raise SystemExit(f"{port} does not depend on {registers[bit][0]}")
    common = set.intersection(*[cone_sources(port) - {registers[bit][1]} for bit, port in ports.items()])
    for bit, port in ports.items():
        others = cone_sources(port) - {registers[bit][1]} - common
        if others:
            raise SystemExit(f"{port} depends on {len(others)} sources besides its register and the mask")
    if not common:
        raise SystemExit("no mask between the sym_data registers and the port")
    if len(common) > 12:
        raise SystemExit(f"{len(common)} sources reach every sym_data port bit, not a mask")
    return cells, driver, registers, ports, sorted(common), cone_sources


def port_value(net, setting, cells, driver, functions, memo):
    """The logic value of a net with the given sources set."""
    if net in setting:
        return setting[net]
    if re.fullmatch(r"1'b[01]", net):
        return int(net[-1])
    if net not in memo:
        name, output = driver[net]
        master, pins, _ = cells[name]
        memo[net] = int(bool(eval(functions[master][output], {}, {
            pin: port_value(other, setting, cells, driver, functions, memo)
            for pin, other, _ in pins if pin not in functions[master]})))
    return memo[net]


def mask_passes(setting, cells, driver, registers, ports, functions):
    """Whether every sym_data bit equals the content of its register under a setting of the mask's sources."""
    for bit, port in ports.items():
        _, output, inverted = registers[bit]
        for content in (0, 1):
            level = 1 - content if inverted else content
            if port_value(port, {**setting, output: level}, cells, driver, functions, {}) != content:
                return False
    return True


def mask_blocks(setting, cells, driver, registers, ports, functions):
    """Whether every sym_data bit ignores its register under a setting of the mask's sources."""
    for bit, port in ports.items():
        output = registers[bit][1]
        if len({port_value(port, {**setting, output: level}, cells, driver, functions, {}) for level in (0, 1)}) > 1:
            return False
    return True


def sym_data_unmasked(text, lib_dir):
    """The mask between every sym_data register and its port is tied open; sym_valid keeps its other loads."""
    functions = cell_functions(lib_dir)
    cells, driver, registers, ports, common, cone_sources = sym_data_mask(text, functions)
    settings = [dict(zip(common, bits)) for bits in itertools.product((0, 1), repeat=len(common))]
    if not any(mask_blocks(setting, cells, driver, registers, ports, functions) for setting in settings):
        raise SystemExit(f"no setting of the {len(common)} sources common to the sym_data bits masks the word")
    opening = next((setting for setting in settings
                    if mask_passes(setting, cells, driver, registers, ports, functions)), None)
    if opening is None:
        raise SystemExit("no setting of the mask's sources lets every sym_data register through")

    # Input pins of the port cones whose nets come from the mask's sources
    # alone, on cells that the registers also reach.
    edits = set()
    cone = set()
    stack = list(ports.values())
    while stack:
        net = stack.pop()
        if net in cone or net not in driver:
            continue
        cone.add(net)
        master, pins, _ = cells[driver[net][0]]
        stack += [other for pin, other, _ in pins if pin not in functions[master]]
    for net in cone:
        if cone_sources(net) <= set(common):
            continue
        master, pins, start = cells[driver[net][0]]
        for pin, other, span in pins:
            if pin not in functions[master] and set() < cone_sources(other) <= set(common):
                constant = port_value(other, opening, cells, driver, functions, {})
                edits.add((start + span[0], start + span[1], f"1'b{constant}"))
    if not edits:
        raise SystemExit("no pin of the mask's gates carries the mask's sources alone")
    mutated = text
    for begin, end, constant in sorted(edits, reverse=True):
        mutated = mutated[:begin] + constant + mutated[end:]

    # The mutated netlist keeps every cell and lets the word through whatever sym_valid_q holds.
    after, after_driver = netlist_cells(mutated, functions)
    masters = {name: master for name, (master, _, _) in cells.items()}
    if {name: master for name, (master, _, _) in after.items()} != masters:
        raise SystemExit("the tied netlist lost or changed cells")
    for setting in settings:
        if not mask_passes(setting, after, after_driver, registers, ports, functions):
            raise SystemExit("the tied mask still blocks some sym_data bits")
    print(f"mask of {len(registers)} sym_data bits ({len(common)} sources) tied open at {len(edits)} pins")
    return mutated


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


def pin_order_swapped(text):
    """Lanes 0 and 2 of sym_data, both on M4, swap places along the east edge."""
    shapes = {}
    for name in ("sym_data[0]", "sym_data[2]"):
        match = re.search(r"^\s*PIN\s+%s\s*$.*?^(\s*RECT\s+[^\n]*)$" % re.escape(name), text, re.M | re.S)
        if not match:
            raise SystemExit(f"no shape of pin {name} in the abstract")
        shapes[name] = match
    first, second = shapes["sym_data[0]"], shapes["sym_data[2]"]
    if first.start(1) > second.start(1):
        first, second = second, first
    print("sym_data[0] and sym_data[2] swapped places")
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])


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


def arc_late(text, port, late):
    """One pin of a timing model gets LATE ps worse: every clock-to-output delay
    of an output, or every setup time of an input."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{', text)
    if not match:
        raise SystemExit(f"no pin {port} in the timing model")
    depth, end = 1, match.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[match.end():end]

    def later(table):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda value: f"{float(value.group(0)) + late:.2f}", table.group(2))
        return table.group(1) + numbers

    body, count = re.subn(r"(\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)", later, body)
    kind = "delay"
    if not count:
        # An input: the constraint tables of each setup arc, one timing group at a time.
        pieces = []
        position = 0
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth, stop = 1, timing.end()
            while depth and stop < len(body):
                depth += {"{": 1, "}": -1}.get(body[stop], 0)
                stop += 1
            group = body[timing.start():stop]
            if re.search(r"timing_type\s*:\s*setup_rising\s*;", group):
                group, shifted = re.subn(r"(\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*)",
                                         later, group)
                count += shifted
            pieces.append(body[position:timing.start()] + group)
            position = stop
        body = "".join(pieces) + body[position:]
        kind = "setup"
    if not count:
        raise SystemExit(f"pin {port} has neither a clock-to-output nor a setup arc")
    print(f"{count} {kind} tables of {port} made {late:g} ps later")
    return text[:match.end()] + body + text[end:]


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


def first_read_late(text):
    """The systematic buffer's reader starts two edges after a frame's last write instead of one (L = 2)."""
    edits = [
        ("  logic                   frame_written;\n",
         "  logic                   frame_written;\n"
         "  logic                   written_q;\n"
         "  logic                   written_slot_q;\n"),
        ("assign unit_enable = reset | ", "assign unit_enable = reset | written_q | "),
        ("assign sysbuf_active = ", "assign sysbuf_active = written_q | "),
        ("assign busy        = ", "assign busy        = written_q | "),
        ("  assign frame_written = word_valid_q & word_last_q;\n",
         "  always_ff @(posedge unit_clk) begin\n"
         "    written_q      <= ~reset & word_valid_q & word_last_q;\n"
         "    written_slot_q <= word_slot_q;\n"
         "  end\n"
         "\n"
         "  assign frame_written = written_q;\n"),
        ("      read_slot_q <= word_slot_q;\n", "      read_slot_q <= written_slot_q;\n"),
    ]
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{text.count(old)} places in the source hold {old.strip()!r}, not one")
        text = text.replace(old, new)
    print("reader starts one edge later, with the frame's slot held for it")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--fault", required=True,
                        choices=NETLIST_FAULTS + DEF_FAULTS + TABLE_FAULTS + LEF_FAULTS + LIBERTY_FAULTS + RTL_FAULTS)
    parser.add_argument("--port", default="s_axil_bvalid", help="for output-floating and arc-late")
    parser.add_argument("--register", default="strobe_error_q", help="for data-open")
    parser.add_argument("--late-ps", type=float, default=200.0, help="for arc-late")
    parser.add_argument("--keepout-share", type=float, default=0.40)
    parser.add_argument("--keepout-size", type=float, default=24.0)
    parser.add_argument("--layer", default="M3")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"),
                        help="the kit's Liberty files, for sym-data-unmasked")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.fault == "scan-enable-stuck":
        text = scan_enable_stuck(text)
    elif args.fault == "output-floating":
        text = output_floating(text, args.port)
    elif args.fault == "clock-gates-bypassed":
        text = clock_gates_bypassed(text)
    elif args.fault == "data-open":
        text = data_open(text, args.register)
    elif args.fault == "sym-data-unmasked":
        text = sym_data_unmasked(text, args.lib_dir)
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
    elif args.fault == "pin-order-swapped":
        text = pin_order_swapped(text)
    elif args.fault == "arc-late":
        text = arc_late(text, args.port, args.late_ps)
    elif args.fault == "first-read-late":
        text = first_read_late(text)
    else:
        text = wire_in_keepout(text, args.keepout_share, args.keepout_size, args.layer)
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Breaks the full-load power of the standard cells down by unit and by kind.

It reads a table of each cell's power, as the power check writes it with
--instances (or the sign-off's power/instances.tsv, which has no capacitance
columns), and the layout's netlist. Each cell goes to a kind (clock buffer,
clock gate, flop, combinational) and to the unit whose registers it reaches:
a clock cell by the registers that it clocks, a logic cell by the registers
and macros that its output reaches first. Switching power splits into wire
and pin power in the ratio of the wire and pin capacitance of the nets that
the cell drives.
"""

import argparse
import collections
import csv
import json
import re
import sys

import netlist
from netlist import CheckError

KINDS = ("clock buffer", "clock gate", "flop", "combinational")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "ctrl_clk")
# The unit of a register or macro, from the first name in its path that the
# specification's top gives.
UNITS = [
    (r"^u_parity\.g_accumulator", "parity accumulator"),
    (r"^u_parity\.g_(hold|parity)\[", "parity hold register"),
    (r"^u_parity\.", "parity control"),
    (r"^g_matcher\[\d+\]\.", "matchers"),
    (r"^u_gearbox\.", "gearbox"),
    (r"^u_mapper\.", "mapper"),
    (r"^u_sysbuf\.", "systematic buffer"),
    (r"^u_sign_pipe\.", "sign pipe"),
    (r"^u_ingress\.", "ingress"),
    (r"^u_axil\.", "AXI4-Lite slave"),
    (r"^u_csr\.", "control registers"),
    (r"^u_\w*reset\w*\.", "reset synchronizers"),
]
SHARED = "shared (several units)"
PORTS = "ports"


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


def read_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError:
        raise CheckError(f"no file {path}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise CheckError(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                values = {key: float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")}
                if "wire_f" in row and row["wire_f"] is not None:
                    values["wire_f"] = float(row["wire_f"])
                    values["pin_f"] = float(row["pin_f"])
            except (TypeError, ValueError):
                raise CheckError(f"unparsed row in {path}: {row}")
            rows[row["instance"].replace("\\", "")] = (row["cell"], values)
    if not rows:
        raise CheckError(f"{path} holds no cell")
    return rows


def classify(design, cells):
    """Kind and unit of every cell of the netlist."""
    drivers, loads = design.connectivity(cells)
    # The connectivity leaves out the macros' bus pins, which the LEF names
    # bit by bit: their inputs are loads too.
    for name, (master, pins) in design.instances.items():
        if not cells[master].cell_class.startswith("BLOCK"):
            continue
        for pin, nets in pins.items():
            if pin not in cells[master].pins and cells[master].pins.get(f"{pin}[0]") == "INPUT":
                for net in nets:
                    if not net.startswith("1'b"):
                        loads.setdefault(design.net(net), []).append((name, pin))
    outputs = {}
    for name, (master, pins) in design.instances.items():
        for pin, nets in pins.items():
            if cells[master].pins.get(pin) == "OUTPUT":
                outputs.setdefault(name, []).extend(design.net(net) for net in nets if not net.startswith("1'b"))

    def is_register(name):
        master = design.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or cells[master].cell_class.startswith("BLOCK")

    # Clock network: forward from the clock ports through buffers,
    # inverters and the gates' clock pins, up to the registers.
    clock_cells = set()
    stack = [design.net(port) for port in CLOCK_PORTS if port in design.ports]
    if len(stack) != len(CLOCK_PORTS):
        raise CheckError("the netlist lacks a clock port")
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "PIN" or is_register(name):
                continue
            master = design.instances[name][0]
            if CLOCK_GATE.match(master) and pin != "CLK":
                continue
            clock_cells.add(name)
            stack.extend(outputs.get(name, []))

    # Units: the registers and ports that each cell's output reaches first.
    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()  # a loop adds nothing
        found = collections.Counter()
        for net in outputs.get(name, []):
            for load, _ in loads.get(net, []):
                if load == "PIN":
                    found[PORTS] += 1
                elif is_register(load):
                    found[unit_of(load)] += 1
                else:
                    found.update(reach(load))
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    result = {}
    for name, (master, _) in design.instances.items():
        if netlist.PHYSICAL_ONLY.match(master):
            continue
        if is_register(name):
            kind = "flop" if SEQUENTIAL.match(master) else "macro"
            result[name] = (kind, unit_of(name))
            continue
        kind = "clock gate" if CLOCK_GATE.match(master) else "clock buffer" if name in clock_cells \
            else "combinational"
        found = reach(name)
        total = sum(found.values())
        if not total:
            unit = "unloaded"
        else:
            unit, count = found.most_common(1)[0]
            if count < 0.9 * total:
                unit = SHARED
        result[name] = (kind, unit)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power of each cell (tab-separated)")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--json", help="writes the breakdown here")
    parser.add_argument("--label", default="", help="names the run in the printed tables")
    args = parser.parse_args()

    try:
        table = read_table(args.instances)
        design = netlist.Netlist(args.netlist)
        cells = netlist.read_lefs(netlist.CELL_LEFS + netlist.MACRO_LEFS)
        kinds = classify(design, cells)
    except CheckError as error:
        print(f"power_breakdown: FAIL could not run: {error}")
        return 1

    missing = [name for name in kinds if name not in table]
    if missing:
        print(f"power_breakdown: FAIL {len(missing)} cells of the netlist have no power row, such as {missing[0]}")
        return 1
    has_caps = all("wire_f" in values for _, values in table.values())

    zero = lambda: {"cells": 0, "internal": 0.0, "wire": 0.0, "pin": 0.0, "switching": 0.0, "leakage": 0.0,
                    "total": 0.0}
    by_kind = collections.defaultdict(zero)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(zero))
    by_cell = collections.defaultdict(zero)
    for name, (kind, unit) in kinds.items():
        if kind == "macro":
            continue
        master, values = table[name]
        if master != design.instances[name][0]:
            print(f"power_breakdown: FAIL {name} is {master} in the table and {design.instances[name][0]} "
                  f"in the netlist")
            return 1
        if has_caps:
            capacitance = values["wire_f"] + values["pin_f"]
            share = values["wire_f"] / capacitance if capacitance > 0 else 0.0
        else:
            share = 0.0
        for bucket in (by_kind[kind], by_unit[unit][kind], by_unit[unit]["all"], by_cell[master]):
            bucket["cells"] += 1
            bucket["internal"] += values["internal_w"]
            bucket["switching"] += values["switching_w"]
            bucket["wire"] += values["switching_w"] * share
            bucket["pin"] += values["switching_w"] * (1 - share)
            bucket["leakage"] += values["leakage_w"]
            bucket["total"] += values["total_w"]
    total = sum(bucket["total"] for bucket in by_kind.values())
    mw = lambda watts: round(1e3 * watts, 4)

    print(f"Standard-cell power{' of ' + args.label if args.label else ''}: {1e3 * total:.3f} mW "
          f"over {sum(b['cells'] for b in by_kind.values())} cells")
    print()
    print("By kind (mW)")
    header = f"{'kind':16s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'(wire':>7s} {'pin)':>7s} " \
             f"{'leakage':>8s} {'total':>7s} {'share':>6s}"
    print(header)
    for kind in KINDS:
        bucket = by_kind[kind]
        print(f"{kind:16s} {bucket['cells']:6d} {1e3 * bucket['internal']:9.3f} {1e3 * bucket['switching']:9.3f} "
              f"{1e3 * bucket['wire']:7.3f} {1e3 * bucket['pin']:7.3f} {1e3 * bucket['leakage']:8.3f} "
              f"{1e3 * bucket['total']:7.3f} {100 * bucket['total'] / total:5.1f}%")
    print()
    print("By unit and kind (total mW)")
    print(f"{'unit':24s} " + " ".join(f"{kind:>13s}" for kind in KINDS) + f" {'all':>8s} {'share':>6s}")
    for unit, buckets in sorted(by_unit.items(), key=lambda item: -item[1]["all"]["total"]):
        print(f"{unit:24s} " + " ".join(f"{1e3 * buckets[kind]['total']:13.3f}" for kind in KINDS)
              + f" {1e3 * buckets['all']['total']:8.3f} {100 * buckets['all']['total'] / total:5.1f}%")
    print()
    print("Largest cell types (mW)")
    for master, bucket in sorted(by_cell.items(), key=lambda item: -item[1]["total"])[:15]:
        print(f"{master:28s} {bucket['cells']:6d} internal {1e3 * bucket['internal']:7.3f} "
              f"switching {1e3 * bucket['switching']:7.3f} total {1e3 * bucket['total']:7.3f}")
    if not has_caps:
        print("note: the table has no capacitance columns, so wire and pin power are not split")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({
                "instances": args.instances, "netlist": args.netlist, "standard_cell_mw": mw(total),
                "wire_pin_split": has_caps,
                "kinds": {kind: {key: (mw(value) if key != "cells" else value) for key, value in bucket.items()}
                          for kind, bucket in by_kind.items()},
                "units": {unit: {kind: {key: (mw(value) if key != "cells" else value) for key, value in b.items()}
                                 for kind, b in buckets.items()} for unit, buckets in by_unit.items()},
                "cells": {master: {key: (mw(value) if key != "cells" else value) for key, value in b.items()}
                          for master, b in by_cell.items()},
            }, handle, indent=1)
            handle.write("\n")
    print(f"power_breakdown: PASS {1e3 * total:.3f} mW of standard cells in {len(by_unit)} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())

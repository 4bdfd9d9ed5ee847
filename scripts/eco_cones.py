#!/usr/bin/env python3
"""Write the edits that bring a patched netlist's changed cones into a routed layout.

Both netlists come from the same synthesis of the frozen and the patched RTL,
which may restructure logic that the patch did not touch. Each netlist's logic
between registers is therefore simulated on the same random words, with every
register output, macro output and input drawn once, and a cone counts as
changed where an output bit or a register input differs. The patched cone is
then copied cell by cell. The copy stops at a register's pin (register names
are the same in both netlists and in the layout), at an input, or at a signal
whose words equal an old output bit, which the layout already carries.

The simulation only picks the cones. The sign-off's equivalence check proves
the edited layout's netlist against the patched one.
"""

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

from netlist import ASAP7, CELL_LEFS, MACRO_LEFS, CheckError, Netlist, read_lefs

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram|fakeregfile)")
WIDTH = 4096
ONES = (1 << WIDTH) - 1


def read_functions():
    """The Boolean function of every output pin of the kit's logic cells."""
    paths = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            paths += glob.glob(os.path.join(ASAP7, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    if len(paths) != 12:
        raise CheckError(f"found {len(paths)} of the 12 Liberty files of the logic cells")
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if match and cell and pin:
                    expression = match.group(1)
                    if not re.fullmatch(r"[A-Za-z0-9_!*+^() ]+", expression):
                        raise CheckError(f"unparsed function of {cell}/{pin}: {expression}")
                    python = re.sub(r"\b([A-Za-z_]\w*)", r"v['\1']", expression)
                    python = re.sub(r"!\s*(v\['\w+'\])", r"(ONES ^ \1)", python)
                    if "!" in python:
                        raise CheckError(f"unparsed function of {cell}/{pin}: {expression}")
                    python = python.replace("*", "&").replace("+", "|")
                    python = re.sub(r"\b1\b", "ONES", python)
                    functions[(cell, pin)] = compile(python, f"{cell}/{pin}", "eval")
    return functions


class Logic:
    """A flat netlist cut at its registers, macros and inputs."""

    def __init__(self, path, cells, functions):
        self.path = path
        self.netlist = Netlist(path)
        self.functions = functions
        self.pins = {}
        self.drivers = {}
        for instance, (master, pins) in self.netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise CheckError(f"no LEF view of {master}")
            bits = []
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    direction = cell.pins.get(bit, cell.pins.get(pin))
                    if direction is None:
                        raise CheckError(f"{master} has no signal pin {bit}")
                    net = self.netlist.net(net)
                    bits.append((bit, direction, net))
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((instance, bit))
            self.pins[instance] = sorted(bits)
        for port, (direction, _) in self.netlist.ports.items():
            if direction == "input":
                for bit in self.netlist.port_bits(port):
                    self.drivers.setdefault(self.netlist.net(bit), []).append(("PIN", bit))
        self.values = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"{self.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def inputs(self, instance):
        return [(pin, net) for pin, direction, net in self.pins[instance] if direction == "INPUT"]

    def leaf(self, net):
        """The name of the cut point that drives a net, or None for logic."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        instance, pin = self.driver(net)
        if instance == "PIN":
            return ("input", pin)
        if SEQUENTIAL.match(self.master(instance)):
            return ("register", instance, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = ONES if leaf[1] == "1" else 0
                else:
                    self.values[current] = random.Random("/".join(leaf)).getrandbits(WIDTH)
                stack.pop()
                continue
            instance, pin = self.driver(current)
            inputs = self.inputs(instance)
            waiting = [source for _, source in inputs if source not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((self.master(instance), pin))
            if function is None:
                raise CheckError(f"no function for {self.master(instance)}/{pin}")
            operands = {name: self.values[source] for name, source in inputs}
            self.values[current] = eval(function, {"ONES": ONES}, {"v": operands}) & ONES
            stack.pop()
        return self.values[net]

    def outputs(self):
        bits = []
        for port, (direction, _) in self.netlist.ports.items():
            if direction == "output":
                bits.extend(self.netlist.port_bits(port))
        return {bit: self.netlist.net(bit) for bit in bits}

    def register_inputs(self):
        pins = {}
        for instance in self.netlist.instances:
            if SEQUENTIAL.match(self.master(instance)):
                for pin, net in self.inputs(instance):
                    pins[(instance, pin)] = net
        return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="JSON file of the patch's cones")
    parser.add_argument("--prefix", default="eco12", help="start of every new cell and net name")
    args = parser.parse_args()

    try:
        cells = read_lefs(CELL_LEFS + MACRO_LEFS)
        functions = read_functions()
        base = Logic(args.base, cells, functions)
        patched = Logic(args.patched, cells, functions)
    except CheckError as error:
        sys.exit(f"eco_cones could not run: {error}")

    base_registers = {name for name in base.netlist.instances if SEQUENTIAL.match(base.master(name))}
    patched_registers = {name for name in patched.netlist.instances if SEQUENTIAL.match(patched.master(name))}
    if base_registers != patched_registers:
        changed = sorted(base_registers ^ patched_registers)
        sys.exit(f"FAIL: the registers differ in {len(changed)} names, such as {changed[0]}; "
                 "this round copies logic only and adds no flop")

    # CHANGED CONES
    try:
        targets = []
        base_outputs = base.outputs()
        for bit, net in patched.outputs().items():
            if bit not in base_outputs:
                sys.exit(f"FAIL: output {bit} is new")
            if patched.value(net) != base.value(base_outputs[bit]):
                targets.append((("port", bit), net))
        base_pins = base.register_inputs()
        for key, net in patched.register_inputs().items():
            if key not in base_pins:
                sys.exit(f"FAIL: register pin {key[0]}/{key[1]} is new")
            if patched.value(net) != base.value(base_pins[key]):
                targets.append((("pin",) + key, net))
    except CheckError as error:
        sys.exit(f"eco_cones could not run: {error}")
    if not targets:
        sys.exit("FAIL: the patched netlist changes no cone")

    # Old output words that the layout carries, constants aside.
    old_outputs = {}
    for bit, net in base_outputs.items():
        word = base.value(net)
        if word not in (0, ONES):
            old_outputs.setdefault(word, bit)

    # COPY
    copies = {}
    lines = []
    new_cells = []

    def source_of(net, anchor):
        leaf = patched.leaf(net)
        if leaf is not None and leaf[0] == "register":
            return f"[eco_pin_net {{{leaf[1]}}} {leaf[2]}]"
        if leaf is not None and leaf[0] == "input":
            return f"[eco_port_net {{{leaf[1]}}}]"
        if leaf is not None:
            raise CheckError(f"the cone of {anchor} reads a constant, which needs a tie cell")
        word = patched.value(net)
        if word in old_outputs:
            return f"[eco_old_output {{{old_outputs[word]}}}]"
        if net in copies:
            return copies[net]
        instance, pin = patched.driver(net)
        master = patched.master(instance)
        name = f"{args.prefix}_cell_{len(new_cells) + 1}"
        wire = f"{args.prefix}_net_{len(new_cells) + 1}"
        new_cells.append({"name": name, "master": master, "copied_from": instance, "serves": anchor})
        copies[net] = f"[eco_net {wire}]"
        operands = [(input_pin, source_of(source, anchor)) for input_pin, source in patched.inputs(instance)]
        lines.append(f"eco_cell {name} {master} {anchor}")
        for input_pin, source in operands:
            lines.append(f"eco_connect {name} {input_pin} {source}")
        lines.append(f"eco_connect {name} {pin} [eco_net {wire}]")
        return copies[net]

    try:
        for target, net in targets:
            anchor = "{" + " ".join(target) + "}"
            source = source_of(net, anchor)
            if target[0] == "port":
                lines.append(f"eco_drive_port {{{target[1]}}} {source}")
            else:
                lines.append(f"eco_drive_pin {{{target[1]}}} {target[2]} {source}")
    except CheckError as error:
        sys.exit(f"eco_cones could not run: {error}")

    with open(args.edits, "w") as handle:
        handle.write(f"# Written by scripts/eco_cones.py from {args.base} and {args.patched}\n")
        handle.write("\n".join(lines) + "\n")
    summary = {"targets": [list(target) for target, _ in targets], "cells": new_cells}
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    masters = {}
    for cell in new_cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    ports = sum(1 for target, _ in targets if target[0] == "port")
    print(f"{len(targets)} cones changed ({ports} output bits, {len(targets) - ports} register pins), "
          f"{len(new_cells)} cells to copy: " + ", ".join(f"{n} {m}" for m, n in sorted(masters.items())))


if __name__ == "__main__":
    main()

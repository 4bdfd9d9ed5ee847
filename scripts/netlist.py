"""Readers of the flat netlist, the LEF views and the DEF that the own checks share."""

import glob
import gzip
import os
import re

ASAP7 = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(ASAP7, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
MACRO_LEFS = sorted(glob.glob(os.path.join(ASAP7, "lef", "fake*.lef")))
MACRO_LIBS = sorted(glob.glob(os.path.join(ASAP7, "lib", "NLDM", "fake*.lib")))
TECH_LEF = os.path.join(ASAP7, "lef", "asap7_tech_1x_201209.lef")

# Cells with no logic function, left out of every cell count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """An input that a check cannot read, which fails the check."""


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF


class Cell:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    """Class, size and signal pin directions of every macro in the LEFs."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], Cell(words[1]))
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    cell.width, cell.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    cell.pins[pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    cell.pins.pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    if not cells:
        raise CheckError("no cell in the LEF files " + " ".join(paths))
    return cells


# VERILOG NETLIST

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat structural netlist as write_verilog leaves it.

    Every bit is a net of its own, named like its reference (bus[3]).
    Nets joined by an assign statement share one name, so that a trace
    crosses them.
    """

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._parse(path)

    def _parse(self, path):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(" + IDENTIFIER + ")", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist holds one")
        self.module = modules[0]
        body = text[text.index(";", text.index("module")) + 1:]
        if "endmodule" not in body:
            raise CheckError(f"{path} has no endmodule")
        body = body[:body.rindex("endmodule")]
        widths = {}
        for statement in self._statements(body):
            words = statement.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed declaration in {path}: {statement[:80]}")
                names = [name.strip() for name in match.group(4).split(",") if name.strip()]
                bits = None
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = list(range(min(high, low), max(high, low) + 1))
                for name in names:
                    widths[name] = bits
                    if keyword != "wire":
                        self.ports[name] = (keyword, bits)
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed assign in {path}: {statement[:80]}")
                left = self._expression(match.group(1), widths)
                right = self._expression(match.group(2), widths)
                if len(left) != len(right):
                    raise CheckError(f"assign of unequal widths in {path}: {statement[:80]}")
                for target, source in zip(left, right):
                    self._join(target, source)
            else:
                match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise CheckError(f"unparsed statement in {path}: {statement[:80]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, expression in re.findall(r"\.\s*(" + IDENTIFIER + r")\s*\(([^()]*)\)", connections):
                    pins[pin] = self._expression(expression, widths) if expression.strip() else []
                self.instances[self._clean(name)] = (master, pins)
        if not self.instances:
            raise CheckError(f"{path} has no instance")

    @staticmethod
    def _statements(body):
        statement = []
        for token in TOKEN.findall(body):
            if token == ";":
                yield " ".join(statement)
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def _clean(name):
        return name[1:] if name.startswith("\\") else name

    def _expression(self, text, widths):
        """The nets of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            inner = text[1:text.rindex("}")]
            nets = []
            for part in self._split_concatenation(inner):
                nets.extend(self._expression(part, widths))
            return nets
        constant = re.match(r"^(\d+)'([bBhH])([0-9a-fA-FxXzZ_]+)$", text.replace(" ", ""))
        if constant:
            size, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3).replace("_", "")
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            value = value.rjust(size, "0")[-size:]
            return [f"1'b{bit}" for bit in value]
        match = re.match(r"^(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", text)
        if not match:
            raise CheckError(f"unparsed connection in {self.path}: {text[:80]}")
        name = self._clean(match.group(1))
        if match.group(2) is not None:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        bits = widths.get(match.group(1), widths.get(name))
        if bits:
            return [f"{name}[{bit}]" for bit in reversed(bits)]
        return [name]

    @staticmethod
    def _split_concatenation(text):
        parts, depth, current = [], 0, ""
        for character in text:
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
        if current.strip():
            parts.append(current)
        return parts

    def _find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def _join(self, target, source):
        target, source = self._find(target), self._find(source)
        if target == source:
            return
        # Ports keep their own names, so a port net is always the root.
        if self._is_port_bit(target) and not self._is_port_bit(source):
            self.aliases[source] = target
        else:
            self.aliases[target] = source

    def _is_port_bit(self, net):
        return net.split("[")[0] in self.ports

    def net(self, name):
        return self._find(name)

    def port_bits(self, name):
        direction, bits = self.ports[name]
        if bits is None:
            return [name]
        return [f"{name}[{bit}]" for bit in bits]

    def connectivity(self, cells):
        """Drivers and loads of every net, with pin directions from the LEF views."""
        drivers, loads = {}, {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    continue
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    net = self._find(net)
                    if direction == "OUTPUT":
                        drivers.setdefault(net, []).append((name, bit_pin))
                    else:
                        loads.setdefault(net, []).append((name, bit_pin))
        if unknown:
            raise CheckError(f"no LEF view for {len(unknown)} cells, such as {sorted(unknown)[0]}")
        for port, (direction, _) in self.ports.items():
            for bit in self.port_bits(port):
                net = self._find(bit)
                if direction == "input":
                    drivers.setdefault(net, []).append(("PIN", bit))
                else:
                    loads.setdefault(net, []).append(("PIN", bit))
        return drivers, loads

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            return None
        return self._find(nets[0])


# DEF


def def_components(path):
    """Master and placement of every component in a DEF, and its distance unit."""
    components = {}
    units = None
    in_section = False
    statement = ""
    with open_text(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not in_section:
                if re.match(r"^COMPONENTS \d+", line):
                    in_section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                components[match.group(1)] = (match.group(2), place.groups() if place else None)
            statement = ""
    if units is None or not components:
        raise CheckError(f"{path} has no UNITS or COMPONENTS section")
    return components, units


def has_signal_wires(path):
    """Whether the DEF holds routed signal nets."""
    in_nets = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and ("+ ROUTED" in line or "+ FIXED" in line):
                return True
    return False


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
    return match.group(1) if match else None


def kit_cell_models(folder):
    """Copies of the kit's RVT cell models under the LVT and SLVT names too.

    The kit ships behavioural models for RVT only, and every Vt has the same
    function, so the LVT and SLVT cells are simulated with the RVT text.
    """
    source = os.path.join(ASAP7, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        raise CheckError(f"the kit's cell models are missing under {source}")
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, "asap7_cells.v")
    primitives = []
    modules = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
            primitives.append(match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    with open(os.path.join(source, "empty.v")) as handle:
        empty = handle.read()
    lines = ["`timescale 1ns/10ps", "`celldefine"]
    lines += primitives
    for suffix in ("R", "L", "SL"):
        for module in modules:
            lines.append(re.sub(r"^(module\s+\w+)_R\b", r"\1_" + suffix, module, flags=re.M))
        lines.append(re.sub(r"_R;", "_" + suffix + ";", empty))
    lines.append("`endcelldefine")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target

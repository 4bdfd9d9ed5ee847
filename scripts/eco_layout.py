"""Readers of the routed DEF and the LEF views that the metal-only ECO scripts share."""

import re

from netlist import ASAP7, CELL_LEFS, TECH_LEF, CheckError, open_text

METALS = [f"M{level}" for level in range(1, 10)]
CUTS = [f"V{level}" for level in range(1, 10)]
ORDER = METALS + CUTS


# TECHNOLOGY

class Tech:
    def __init__(self, path=TECH_LEF):
        self.width = {}
        self.vias = {}
        self.units = 1000
        layer = None
        via = None
        via_layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and via is None and layer not in self.width:
                    self.width[layer] = round(float(words[1]) * self.units)
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    self.vias[via] = []
                    layer = None
                elif via and words[0] == "LAYER":
                    via_layer = words[1]
                elif via and words[0] == "RECT":
                    box = [round(float(value) * self.units) for value in words[1:5]]
                    self.vias[via].append((via_layer, tuple(box)))
                elif words[0] == "END" and len(words) > 1:
                    if via and words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
        if not self.width or not self.vias:
            raise CheckError(f"no layers or vias in {path}")


# CELL PINS

ORIENT = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def read_pin_shapes(masters, paths=CELL_LEFS):
    """M1 to M3 rectangles of every signal pin of the named masters, in the cell's frame."""
    shapes = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in masters else None
                    if macro:
                        shapes[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif words[0] == "PIN":
                    pin = words[1]
                    shapes[macro][pin] = []
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    box = tuple(round(float(value) * 1000) for value in words[1:5])
                    shapes[macro][pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    missing = set(masters) - set(shapes)
    if missing:
        raise CheckError("no LEF view of " + " ".join(sorted(missing)))
    return shapes, sizes


def place_box(box, location, orient, size):
    x, y = location
    width, height = size
    if orient not in ORIENT:
        raise CheckError(f"orientation {orient} is not handled")
    corners = [ORIENT[orient](box[0], box[1], width, height), ORIENT[orient](box[2], box[3], width, height)]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


# DEF

class Layout:
    """Components, nets with their connections and the text of their wiring."""

    def __init__(self, path):
        self.path = path
        with open_text(path) as handle:
            lines = handle.read().split("\n")
        starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line.strip())]
        ends = [index for index, line in enumerate(lines) if line.strip() == "END NETS"]
        if len(starts) != 1 or len(ends) != 1:
            raise CheckError(f"{path} has no single NETS section")
        self.header = lines[:starts[0]]
        self.after = lines[ends[0]:]
        self.components = {}
        for line in self.header:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                   match.group(5))
        self.net_order = []
        self.net_text = {}
        current = None
        for line in lines[starts[0] + 1:ends[0]]:
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                self.net_order.append(current)
                self.net_text[current] = [line]
            elif current is None:
                raise CheckError(f"unparsed line in the nets of {path}: {stripped[:60]}")
            else:
                self.net_text[current].append(line)
        if not self.net_order:
            raise CheckError(f"no nets in {path}")
        self.nets = {name: connections(self.net_text[name]) for name in self.net_order}

    def pin_net(self):
        owner = {}
        for name, pins in self.nets.items():
            for pin in pins:
                owner[pin] = name
        return owner

    def write(self, path, net_order, net_text):
        with open(path, "w") as handle:
            handle.write("\n".join(self.header) + "\n")
            handle.write(f"NETS {len(net_order)} ;\n")
            for name in net_order:
                handle.write("\n".join(net_text[name]) + "\n")
            handle.write("\n".join(self.after))


def connections(text):
    """(instance, pin) pairs of a net, from its DEF text ahead of the first option."""
    body = " ".join(line.strip() for line in text)
    body = body.split(None, 2)[2] if len(body.split(None, 2)) > 2 else ""
    head = re.split(r"(?:^|\s)[+;]", body, maxsplit=1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def wiring(text, tech):
    """Rectangles of a net's wiring, by layer: segments with their end extensions, and vias' shapes."""
    shapes = []
    body = " ".join(line.strip() for line in text)
    if "+ ROUTED" not in body:
        return shapes
    body = body[body.index("+ ROUTED") + len("+ ROUTED"):]
    body = re.sub(r"\+ USE \S+|\+ SOURCE \S+|\+ WEIGHT \S+|;$", "", body.strip()).strip().rstrip(";").strip()
    for element in re.split(r"\bNEW\b", body):
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in tech.width:
            raise CheckError(f"unknown layer {layer} in wiring")
        width = tech.width[layer]
        position = 1
        points = []
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(points) == 0:
                    x, y = int(values[0]), int(values[1])
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                position = end + 1
            elif word == "RECT":
                end = words.index(")", position)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:end])
                x, y = points[-1][0], points[-1][1]
                shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2), "patch", 0))
                position = end + 1
            elif word == "VIRTUAL":
                end = words.index(")", position)
                position = end + 1
            elif word in tech.vias:
                x, y = points[-1][0], points[-1][1]
                for via_layer, box in tech.vias[word]:
                    kind = "cut" if via_layer.startswith("V") else "via"
                    shapes.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3]), kind, 0))
                position += 1
            elif word in ("MASK", "TAPER"):
                position += 2 if word == "MASK" else 1
            else:
                raise CheckError(f"unparsed wiring element {word} on {layer}")
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if x1 == x2:
                low, high = (y1, e1), (y2, e2)
                if y1 > y2:
                    low, high = high, low
                shapes.append((layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]), "wire",
                               high[0] - low[0]))
            elif y1 == y2:
                low, high = (x1, e1), (x2, e2)
                if x1 > x2:
                    low, high = high, low
                shapes.append((layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half), "wire",
                               high[0] - low[0]))
            else:
                raise CheckError(f"diagonal segment on {layer}")
    return shapes


def subtract(box, cutters):
    """Parts of a rectangle that no cutter covers."""
    pieces = [box]
    for cut in cutters:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if cut[0] >= x2 or cut[2] <= x1 or cut[1] >= y2 or cut[3] <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if cut[1] > y1:
                remaining.append((x1, y1, x2, cut[1]))
            if cut[3] < y2:
                remaining.append((x1, cut[3], x2, y2))
            low, high = max(y1, cut[1]), min(y2, cut[3])
            if cut[0] > x1:
                remaining.append((x1, low, cut[0], high))
            if cut[2] < x2:
                remaining.append((cut[2], low, x2, high))
        pieces = remaining
    return pieces


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def by_layer(shapes):
    layers = {}
    for layer, box, kind, length in shapes:
        layers.setdefault(layer, []).append(box)
    return layers


def length_by_layer(shapes):
    """Wire length in um on each metal and the count of cuts on each via layer."""
    figures = {}
    for layer, box, kind, length in shapes:
        if kind == "wire":
            figures[layer] = figures.get(layer, 0.0) + length / 1000.0
        elif kind == "cut":
            figures[layer] = figures.get(layer, 0) + 1
    return figures


def top_layer(shapes):
    """The highest metal or cut that a net's wiring reaches."""
    levels = [ORDER.index(layer) for layer, box, kind, length in shapes if layer in ORDER]
    if not levels:
        return None
    metal = max((level for level in levels if level < 9), default=-1)
    cut = max((level - 9 for level in levels if level >= 9), default=-1)
    return METALS[metal] if metal > cut else CUTS[cut]

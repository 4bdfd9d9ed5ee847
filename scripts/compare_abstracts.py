#!/usr/bin/env python3
"""Compares two LEF abstracts of the block: outline, pins, and the layers and shapes of each pin.

A chip top that placed the block from the first abstract takes the second one
without change only if the macro's name, class, origin and size are equal,
every pin has the same name, direction and use, and each pin's ports have the
same shapes on the same layers. Any difference there fails.

On every metal and via layer, the second abstract must obstruct all that the
first one did, so that the block's shapes stay hidden from the top. The area
that the second obstructs beyond the first is reported by layer: a top that
routed there over the first abstract must move those wires. Obstructions on
the implant and threshold layers are only counted.

A derivative with other macros in the same slot (--list-obstructions) must
match the outline and every pin shape in full, while its obstructions differ
with the macros: they are listed by layer in both directions and do not fail.
"""

import argparse
import json
import os
import re
import sys

import numpy

ROUTING_LAYER = re.compile(r"^(M|V)\d+$")


class LefError(Exception):
    pass


def read_abstract(path):
    """The first MACRO of a LEF: its header and, for each pin and the obstructions, a sorted list of shapes."""
    if not os.path.isfile(path):
        raise LefError(f"no file {path}")
    macro = None
    header = {}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_port = in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
                continue
            if macro is None:
                continue
            if key == "END" and len(words) > 1 and words[1] == macro:
                break
            if pin is None and not in_obs:
                if key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
                    header[key] = " ".join(words[1:])
                elif key == "PIN":
                    pin = words[1]
                    if pin in pins:
                        raise LefError(f"{path}:{number}: pin {pin} twice")
                    pins[pin] = {"DIRECTION": "", "USE": "", "shapes": []}
                elif key == "OBS":
                    in_obs = True
                    layer = None
                continue
            if in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"{path}:{number}: a shape before any layer")
                    obstructions.append((layer, key, tuple(round(float(value), 4) for value in words[1:])))
                continue
            # inside a pin
            if key == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif key == "END":
                in_port = False
            elif key == "PORT":
                in_port = True
                layer = None
            elif key in ("DIRECTION", "USE", "SHAPE"):
                pins[pin][key] = words[1]
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{path}:{number}: a shape of pin {pin} before any layer")
                try:
                    pins[pin]["shapes"].append((layer, key, tuple(round(float(value), 4) for value in words[1:])))
                except ValueError:
                    raise LefError(f"{path}:{number}: unparsed shape: {line.strip()}")
    if macro is None:
        raise LefError(f"{path} has no MACRO")
    if pin is not None or in_obs:
        raise LefError(f"{path} ends inside {'pin ' + pin if pin else 'OBS'}")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return {"macro": macro, "header": header, "pins": pins, "obstructions": sorted(obstructions)}


def uncovered(old_shapes, new_shapes):
    """Area of the new rectangles that the old ones leave free, by coordinate compression."""
    if not new_shapes:
        return 0.0
    xs = sorted({value for shape in old_shapes + new_shapes for value in (shape[0], shape[2])})
    ys = sorted({value for shape in old_shapes + new_shapes for value in (shape[1], shape[3])})
    x_index = {value: index for index, value in enumerate(xs)}
    y_index = {value: index for index, value in enumerate(ys)}

    def paint(shapes):
        grid = numpy.zeros((len(xs) - 1 or 1, len(ys) - 1 or 1), dtype=bool)
        for x0, y0, x1, y1 in shapes:
            grid[x_index[min(x0, x1)]:x_index[max(x0, x1)], y_index[min(y0, y1)]:y_index[max(y0, y1)]] = True
        return grid

    free = paint(new_shapes) & ~paint(old_shapes)
    widths = numpy.diff(numpy.array(xs)) if len(xs) > 1 else numpy.zeros(1)
    heights = numpy.diff(numpy.array(ys)) if len(ys) > 1 else numpy.zeros(1)
    return float((free * numpy.outer(widths, heights)).sum())


def obstruction_layers(abstract):
    layers = {}
    for layer, kind, values in abstract["obstructions"]:
        if kind != "RECT":
            raise LefError(f"an obstruction on {layer} is a {kind}, which this check does not read")
        layers.setdefault(layer, []).append(values[:4])
    return layers


def compare(old, new, keep_obstructions=True):
    differences = []
    if old["macro"] != new["macro"]:
        differences.append(f"macro {old['macro']} became {new['macro']}")
    for key in sorted(set(old["header"]) | set(new["header"])):
        if old["header"].get(key) != new["header"].get(key):
            differences.append(f"{key} {old['header'].get(key)} became {new['header'].get(key)}")
    for name in sorted(set(old["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(new["pins"]) - set(old["pins"])):
        differences.append(f"pin {name} is new")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][name], new["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if before.get(key, "") != after.get(key, ""):
                differences.append(f"pin {name}: {key} {before.get(key, '')} became {after.get(key, '')}")
        if before["shapes"] != after["shapes"]:
            gone = sorted(set(before["shapes"]) - set(after["shapes"]))
            added = sorted(set(after["shapes"]) - set(before["shapes"]))
            differences.append(f"pin {name}: shapes differ (gone {gone[:2]}, new {added[:2]})")
    if not keep_obstructions:
        return differences
    old_layers, new_layers = obstruction_layers(old), obstruction_layers(new)
    for layer in sorted(old_layers):
        if not ROUTING_LAYER.match(layer):
            continue
        area = uncovered(new_layers.get(layer, []), old_layers[layer])
        if area > 1e-6:
            differences.append(f"obstruction on {layer}: {area:.4f} um2 that the first abstract obstructed "
                               f"is free in the second")
    return differences


def obstruction_growth(old, new):
    """Area by routing layer that the second abstract obstructs and the first left free."""
    old_layers, new_layers = obstruction_layers(old), obstruction_layers(new)
    return {layer: round(uncovered(old_layers.get(layer, []), shapes), 3)
            for layer, shapes in sorted(new_layers.items()) if ROUTING_LAYER.match(layer)}


EDGE_TOLERANCE = 0.1


def pin_edges(abstract):
    """Edge, layers and place along the edge of every signal pin, from its shapes and the macro's SIZE."""
    try:
        width, height = (float(value) for value in abstract["header"]["SIZE"].split("BY"))
    except (KeyError, ValueError):
        raise LefError(f"macro {abstract['macro']} has no readable SIZE")
    edges = {}
    for name, pin in abstract["pins"].items():
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        boxes = [values for _, kind, values in pin["shapes"] if kind == "RECT"]
        if not boxes or len(boxes) != len(pin["shapes"]):
            raise LefError(f"pin {name} has no rectangle, or a shape that this check does not read")
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        if x0 < EDGE_TOLERANCE:
            edge, along = "west", (y0 + y1) / 2
        elif x1 > width - EDGE_TOLERANCE:
            edge, along = "east", (y0 + y1) / 2
        elif y1 > height - EDGE_TOLERANCE:
            edge, along = "north", (x0 + x1) / 2
        elif y0 < EDGE_TOLERANCE:
            edge, along = "south", (x0 + x1) / 2
        else:
            raise LefError(f"pin {name} lies on no edge")
        edges[name] = (edge, tuple(sorted({layer for layer, _, _ in pin["shapes"]})), along)
    return edges


def compare_pin_order(old, new):
    """Same pin names, directions, uses, edges and layers, and the same order along each edge."""
    differences = []
    for name in sorted(set(old["pins"]) ^ set(new["pins"])):
        differences.append(f"pin {name} is {'gone' if name in old['pins'] else 'new'}")
    for name in sorted(set(old["pins"]) & set(new["pins"])):
        for key in ("DIRECTION", "USE"):
            if old["pins"][name].get(key, "") != new["pins"][name].get(key, ""):
                differences.append(f"pin {name}: {key} {old['pins'][name].get(key, '')} became "
                                   f"{new['pins'][name].get(key, '')}")
    old_edges, new_edges = pin_edges(old), pin_edges(new)
    for name in sorted(set(old_edges) & set(new_edges)):
        if old_edges[name][:2] != new_edges[name][:2]:
            differences.append(f"pin {name}: {old_edges[name][0]} edge on {'/'.join(old_edges[name][1])} became "
                               f"{new_edges[name][0]} edge on {'/'.join(new_edges[name][1])}")
    orders = {}
    for edge in ("west", "east", "north", "south"):
        names = set(old_edges) & set(new_edges)
        before = [name for name in sorted(names, key=lambda name: old_edges[name][2]) if old_edges[name][0] == edge]
        after = [name for name in sorted(names, key=lambda name: new_edges[name][2]) if new_edges[name][0] == edge]
        orders[edge] = len(after)
        if before != after:
            first = next(index for index, (one, two) in enumerate(zip(before, after)) if one != two)
            differences.append(f"{edge} edge: the order differs from place {first} on ({before[first]} "
                               f"became {after[first]})")
    return differences, orders


def main_pin_order(args):
    try:
        old = read_abstract(args.old)
        new = read_abstract(args.new)
        differences, orders = compare_pin_order(old, new)
    except LefError as error:
        print(f"compare_abstracts: FAIL could not run: {error}")
        return 1
    for difference in differences[:20]:
        print(f"  {difference}")
    if len(differences) > 20:
        print(f"  and {len(differences) - 20} more")
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump({"old": args.old, "new": args.new, "old_size": old["header"].get("SIZE"),
                       "new_size": new["header"].get("SIZE"), "pins": len(new["pins"]), "pins_by_edge": orders,
                       "differences": differences}, handle, indent=1)
            handle.write("\n")
    if differences:
        print(f"compare_abstracts: FAIL {len(differences)} differences in pins between {args.old} and {args.new}")
        return 1
    print(f"compare_abstracts: PASS {len(new['pins'])} pins with the same names, directions, edges and layers, "
          f"in the same order along each edge (" + ", ".join(f"{edge} {count}" for edge, count in orders.items()
                                                              if count) +
          f"), size {old['header'].get('SIZE')} and {new['header'].get('SIZE')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="the abstract that a chip top placed")
    parser.add_argument("new", help="the abstract that replaces it")
    parser.add_argument("--figures", help="writes the result here as JSON")
    parser.add_argument("--pin-order", action="store_true",
                        help="for a derivative of another outline: compare only the pins' names, directions, "
                        "edges, layers and order along each edge")
    parser.add_argument("--list-obstructions", action="store_true",
                        help="for a derivative with other macros in the same outline: compare the outline and "
                        "every pin shape, and list the obstructions' differences without failing on them")
    args = parser.parse_args()
    if args.pin_order:
        return main_pin_order(args)
    try:
        old = read_abstract(args.old)
        new = read_abstract(args.new)
    except LefError as error:
        print(f"compare_abstracts: FAIL could not run: {error}")
        return 1
    try:
        differences = compare(old, new, keep_obstructions=not args.list_obstructions)
    except LefError as error:
        print(f"compare_abstracts: FAIL could not run: {error}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    growth = obstruction_growth(old, new)
    print("  obstructed now and free in the first abstract, um2: "
          + ", ".join(f"{layer} {area:.1f}" for layer, area in growth.items()))
    freed = {}
    if args.list_obstructions:
        freed = obstruction_growth(new, old)
        print("  free now and obstructed in the first abstract, um2: "
              + ", ".join(f"{layer} {area:.1f}" for layer, area in freed.items()))
    for difference in differences[:20]:
        print(f"  {difference}")
    if len(differences) > 20:
        print(f"  and {len(differences) - 20} more")
    if args.figures:
        with open(args.figures, "w") as handle:
            json.dump({"old": args.old, "new": args.new, "macro": new["macro"], "size": new["header"].get("SIZE"),
                       "pins": len(new["pins"]), "pin_shapes": shapes,
                       "obstruction_shapes": len(new["obstructions"]), "obstruction_growth_um2": growth,
                       "obstruction_freed_um2": freed if args.list_obstructions else None,
                       "differences": differences}, handle, indent=1)
            handle.write("\n")
    if differences:
        print(f"compare_abstracts: FAIL {len(differences)} differences between {args.old} and {args.new}")
        return 1
    if args.list_obstructions:
        print(f"compare_abstracts: PASS macro {new['macro']}, size {new['header'].get('SIZE')}, "
              f"{len(new['pins'])} pins with {shapes} shapes equal in both; obstructions listed above "
              f"({len(old['obstructions'])} and {len(new['obstructions'])} obstruction shapes)")
        return 0
    print(f"compare_abstracts: PASS macro {new['macro']}, size {new['header'].get('SIZE')}, "
          f"{len(new['pins'])} pins with {shapes} shapes equal in both, and every metal and via obstruction "
          f"of the first abstract kept ({len(old['obstructions'])} and {len(new['obstructions'])} "
          f"obstruction shapes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

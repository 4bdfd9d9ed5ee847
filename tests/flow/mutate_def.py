#!/usr/bin/env python3
"""Write a copy of a placed DEF with one deliberate fault, for the floorplan check."""

import argparse
import re
import sys


def cell_in_keepout(text, box):
    """Moves the first standard cell into the middle of the keep-out."""
    center_x, center_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    pattern = re.compile(r"(^    - \S+ (?!TAPCELL|fake)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{center_x} {center_y}{match.group(4)}", text, count=1)


def sram_mirrored(text, box):
    """Turns the first matcher SRAM so that its pins face east."""
    pattern = re.compile(r"(^    - \S+ fakeram_256x64 .*?\+ \w+ \( -?\d+ -?\d+ \) )N( ;)", re.M)
    return pattern.sub(r"\1FN\2", text, count=1)


def symbol_pin_west(text, box):
    """Moves lane 0's first bit to the west edge."""
    pattern = re.compile(r"(- sym_data\[0\] [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    return pattern.sub(lambda match: f"{match.group(1)}0{match.group(3)}", text, count=1)


def channel_over_keepout(text, box):
    """Moves the middle pair of a paired SRAM row east by a third of the keep-out's width, which
    widens channel A into the keep-out's x range."""
    shift = (box[2] - box[0]) // 3
    pattern = re.compile(r"(^    - g_matcher\\\[[12]\\\]\S* fakeram_256x64 .*?\+ \w+ \( )(-?\d+)( -?\d+ \) F?N ;)", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)


def move_srams(text, names, shift):
    pattern = re.compile(r"(^    - g_matcher\\\[([0-3])\\\]\S* fakeram_256x64 .*?\+ \w+ \( )(-?\d+)( -?\d+ \) F?N ;)", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(3)) + (shift if match.group(2) in names else 0)}"
                       f"{match.group(4)}", text)


def channel_b_over_keepout(text, box):
    """Moves the middle pair of a paired SRAM row west by a third of the keep-out's width, which
    widens channel B into the keep-out's x range."""
    return move_srams(text, "12", -((box[2] - box[0]) // 3))


def pair_split(text, box):
    """Moves SRAM 2 of a paired row one micron east, off the back of SRAM 1."""
    return move_srams(text, "2", 1000)


def sram_off_edge(text, box):
    """Moves SRAM 0 of a paired row one micron east, off the core's west edge."""
    return move_srams(text, "0", 1000)


def payload_pin_high(text, box):
    """Moves the first payload pin to 5 um below the die's north edge, beside the SRAM row."""
    die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text)
    pattern = re.compile(r"(- s_axis_tdata\[0\] [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))")
    return pattern.sub(lambda match: f"{match.group(1)}{int(die.group(1)) - 5000}{match.group(3)}", text, count=1)


BANK = r"u_sysbuf\.\S*_(label|sign)_bank(\d+)\.u_macro"  # a single-port bank, its kind and slot
BANK_PLACE = re.compile(r"(^    - %s \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+) \) (\w+) ;" % BANK, re.M)


def change_banks(text, kinds, slot, shift=(0, 0), orientation=None):
    """Moves the matching banks by shift, east and north, or turns them to orientation."""

    def change(match):
        kind, bank_slot, x, y, turned = match.group(2, 3, 4, 5, 6)
        if kind not in kinds or bank_slot != slot:
            return match.group(0)
        turned = orientation(turned) if orientation else turned
        return f"{match.group(1)}{int(x) + shift[0]} {int(y) + shift[1]} ) {turned} ;"

    return BANK_PLACE.sub(change, text)


def bank_unplaced(text, box):
    """Drops the placement of the systematic buffer's first bank."""
    pattern = re.compile(r"(^    - %s \S+) [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;" % BANK, re.M)
    return pattern.sub(r"\1 + UNPLACED ;", text, count=1)


def bank_rotated(text, box):
    """Turns slot 1's label bank half round (R180)."""
    return change_banks(text, ("label",), "1", orientation=lambda turned: {"N": "S", "FN": "FS"}.get(turned, turned))


def bank_facing_away(text, box):
    """Mirrors slot 1's column, the eastern one, so that its pins face east, away from the bank channel."""
    return change_banks(text, ("label", "sign"), "1", orientation=lambda turned: {"N": "FN", "FN": "N"}.get(turned, turned))


def bank_in_keepout(text, box):
    """Moves slot 0's column, the western one, until its label bank lies in the keep-out's south-west corner."""
    # The label bank and its halo go wholly inside, 2 um from the keep-out's
    # west edge and 1.2 um from its south edge. Spare cells line the keep-out,
    # and a bank that stopped across its edge would also cover them.
    for match in BANK_PLACE.finditer(text):
        if match.group(2, 3) == ("label", "0"):
            shift = (box[0] + 2000 - int(match.group(4)), box[1] + 1200 - int(match.group(5)))
            return change_banks(text, ("label", "sign"), "0", shift=shift)
    return text


def label_off_column(text, box):
    """Moves slot 1's label bank 1 um east, off the pin edge that it shares with its sign bank."""
    return change_banks(text, ("label",), "1", shift=(1000, 0))


def chain_cut(text, box):
    """Takes the scan input off one flop, which breaks its chain."""
    pattern = re.compile(r"(^    - \S+ [^;]*?)\( \S+ SI \)", re.M)
    return pattern.sub(r"\1", text, count=1)


SPARE = r"spare_g\d+_"  # SPARE_PREFIX, then the group
CLOCK_BUFFERS = ("BUF", "HB", "CKBUF", "INV", "CKINV")


def section_span(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M).end()
    return start, text.index(f"\nEND {name}", start)


def components(text):
    """Master and origin of every placed component."""
    start, end = section_span(text, "COMPONENTS")
    found = {}
    for match in re.finditer(r"^    - (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def nets(text):
    """Connections of every net, with the span of the net's statement."""
    start, end = section_span(text, "NETS")
    found = {}
    for match in re.finditer(r"^    - (\S+)(.*?);", text[start:end], re.M | re.S):
        head = match.group(2).split("+")[0]
        found[match.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", head), start + match.start(), start + match.end())
    return found


def spare_cell_missing(text, box):
    """Takes one NAND2 out of the first spare group, with its connections."""
    match = re.search(r"^    - (%snand1) NAND2\S* [^;]*;\n" % SPARE, text, re.M)
    if not match:
        return text
    name = match.group(1)
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda count: f"COMPONENTS {int(count.group(1)) - 1} ;", text, count=1, flags=re.M)
    return re.sub(r" \( %s \S+ \)" % re.escape(name), "", text)


def spare_group_moved(text, box):
    """Moves the ctrl_clk spare group nearest the most ctrl_clk registers onto the clk group farthest from it."""
    placed = components(text)
    connections = nets(text)
    net_of = {}
    for net, (pins, _, _) in connections.items():
        for component, pin in pins:
            net_of[(component, pin)] = net

    # Sinks of ctrl_clk, forward through the tree's buffers and gates
    gates, registers = set(), []
    frontier, seen = [net_of.get(("PIN", "ctrl_clk"))], set()
    while frontier:
        net = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for component, pin in connections[net][0]:
            master = placed.get(component, ("",))[0]
            if master.startswith("ICG") and pin == "CLK":
                gates.add(component)
                frontier.append(net_of.get((component, "GCLK")))
            elif master.startswith(CLOCK_BUFFERS) and pin == "A":
                frontier.append(net_of.get((component, "Y")))
            elif master.startswith(("SDF", "DFF")) and pin == "CLK" and not re.match(SPARE, component):
                registers.append(placed[component][1:])

    groups = {}
    for name, (master, x, y) in placed.items():
        match = re.match(r"(%s)" % SPARE, name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    origin = {group: (min(placed[name][1] for name in members), min(placed[name][2] for name in members))
              for group, members in groups.items()}
    ctrl = [group for group, members in groups.items() if set(members) & gates]
    others = [group for group in groups if group not in ctrl]
    if not ctrl or not others or not registers:
        return text

    nearest = {group: 0 for group in ctrl}
    for x, y in registers:
        best = min(ctrl, key=lambda group: abs(origin[group][0] - x) + abs(origin[group][1] - y))
        nearest[best] += 1
    moved = max(ctrl, key=lambda group: nearest[group])
    target = max(others, key=lambda group: abs(origin[group][0] - origin[moved][0]) + abs(origin[group][1] - origin[moved][1]))
    shift_x, shift_y = origin[target][0] - origin[moved][0], origin[target][1] - origin[moved][1]

    def shift(match):
        return f"{match.group(1)}{int(match.group(2)) + shift_x} {int(match.group(3)) + shift_y}{match.group(4)}"

    pattern = re.compile(r"(^    - %s\S* \S+ [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \))" % re.escape(moved), re.M)
    return pattern.sub(shift, text)


def spare_in_keepout(text, box):
    """Moves the first spare cell into the middle of the keep-out."""
    center_x, center_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
    pattern = re.compile(r"(^    - %s\S+ \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))" % SPARE, re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{center_x} {center_y}{match.group(4)}", text, count=1)


def cell_drives_nothing(text, box):
    """Cuts every load off the output of the first logic gate that drives only other logic."""
    placed = components(text)
    for net, (pins, begin, end) in nets(text).items():
        outputs = [(component, pin) for component, pin in pins if pin == "Y"]
        if len(outputs) != 1 or len(pins) < 2:
            continue
        driver = outputs[0][0]
        master = placed.get(driver, ("",))[0]
        if not master or re.match(SPARE, driver) or master.startswith(("TIE", "fake")):
            continue
        loads = [(component, pin) for component, pin in pins if (component, pin) != outputs[0]]
        if any(component == "PIN" or re.match(SPARE, component) or pin in ("SI", "SE", "CLK")
               or placed.get(component, ("fake",))[0].startswith("fake") for component, pin in loads):
            continue
        statement = text[begin:end]
        for component, pin in loads:
            statement = statement.replace(f" ( {component} {pin} )", "")
        return text[:begin] + statement + text[end:]
    return text


def spare_unlisted(text, box):
    """Moves the first unused spare inverter's input from its tie net to the net of the gate beside it."""
    all_nets = nets(text)
    owner = {}
    for net, (pins, begin, end) in all_nets.items():
        for component, pin in pins:
            owner[(component, pin)] = net
    for (component, pin), net in sorted(owner.items()):
        if not (re.match(SPARE, component) and component.endswith("_inv1") and pin == "A" and "_tie_" in net):
            continue
        target = owner.get((component[:-len("_inv1")] + "_gate0", "SE"))
        if target is None:
            continue
        pins, begin, end = all_nets[net]
        statement = text[begin:end].replace(f" ( {component} {pin} )", "", 1)
        text = text[:begin] + statement + text[end:]
        pins, begin, end = nets(text)[target]
        statement = text[begin:end]
        head = statement.index(" ( ")
        statement = statement[:head] + f" ( {component} {pin} )" + statement[head:]
        return text[:begin] + statement + text[end:]
    return text


def core_row_dropped(text, box):
    """Drops every piece of the core's northmost row, which shrinks the core by a row."""
    rows = list(re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*;\n", text, re.M))
    if not rows:
        return text
    top = max(int(match.group(1)) for match in rows)
    for match in reversed(rows):
        if int(match.group(1)) == top:
            text = text[:match.start()] + text[match.end():]
    return text


MUTATIONS = {
    "core-row-dropped": core_row_dropped,
    "spare-unlisted": spare_unlisted,
    "cell-in-keepout": cell_in_keepout,
    "sram-mirrored": sram_mirrored,
    "symbol-pin-west": symbol_pin_west,
    "chain-cut": chain_cut,
    "channel-over-keepout": channel_over_keepout,
    "channel-b-over-keepout": channel_b_over_keepout,
    "pair-split": pair_split,
    "sram-off-edge": sram_off_edge,
    "payload-pin-high": payload_pin_high,
    "spare-cell-missing": spare_cell_missing,
    "spare-group-moved": spare_group_moved,
    "spare-in-keepout": spare_in_keepout,
    "cell-drives-nothing": cell_drives_nothing,
    "bank-unplaced": bank_unplaced,
    "bank-rotated": bank_rotated,
    "bank-facing-away": bank_facing_away,
    "bank-in-keepout": bank_in_keepout,
    "label-off-column": label_off_column,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    blockage = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not blockage:
        sys.exit(f"{args.source}: no placement blockage")
    mutated = MUTATIONS[args.mutation](text, [int(value) for value in blockage.groups()])
    if mutated == text:
        sys.exit(f"{args.source}: the mutation {args.mutation} found nothing to change")
    with open(args.target, "w") as handle:
        handle.write(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Port arcs of hand-off timing models against a grade's inside budgets.

Each port group of the integration note's "Ports and budgets" has a clock, an
outside delay and so an inside budget: the group's clock period less the
outside delay and the setup uncertainty. An output's arc is its clock-to-output
delay, an input's its setup time, both from the clock pin of the block.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_handoff import groups, read_text  # noqa: E402


def pin_bodies(text):
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


# The model holds one arc a mode for each clock, the functional mode's first.
# Its value at the smallest transitions and load, the slower of rise and fall,
# is taken: a clock-to-output delay from a rising_edge arc, or a setup time
# from a setup_rising arc.
ARC_KINDS = {"output": ("rising_edge", ("cell_rise", "cell_fall")),
             "input": ("setup_rising", ("rise_constraint", "fall_constraint"))}


def first_arc(body, clock, direction):
    timing_type, tables = ARC_KINDS[direction]
    for arc in groups(body, "timing"):
        if not re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", arc):
            continue
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', arc)
        if not related or related.group(1).strip() != clock:
            continue
        values = []
        for kind in tables:
            for table in groups(arc, kind):
                found = re.search(r"values\s*\(\s*\"([^\"]*)\"", table)
                if found:
                    values.append(float(found.group(1).split(",")[0]))
        return max(values) if len(values) == len(tables) else None
    return None


def first_arc_delay(body):
    """The first clock-to-output arc on clk (kept for the other scripts)."""
    return first_arc(body, "clk", "output")


# The functional constraints' outside delays, in ps, and the setup
# uncertainty. ctrl_clk runs at half the rate of clk.
SETUP_UNCERTAINTY_PS = 27.0
OUTPUT_DELAY_PS = {"sym": 355.0, "s_axis_tready": 400.0}
AXIL_OUTPUTS = ("s_axil_awready", "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
                "s_axil_rdata", "s_axil_rresp", "s_axil_rvalid")
PORT_GROUPS = {
    "sym": {"clock": "clk", "periods": 1, "outside_ps": 355.0},
    "s_axis": {"clock": "clk", "periods": 1, "outside_ps": 400.0},
    "s_axil": {"clock": "ctrl_clk", "periods": 2, "outside_ps": 890.0},
}


def port_group(name):
    base = name.split("[")[0]
    if base in ("sym_data", "sym_valid"):
        return "sym"
    if base.startswith("s_axis_"):
        return "s_axis"
    if base.startswith("s_axil_"):
        return "s_axil"
    return None


def direction_of(name):
    return "output" if name.split("[")[0] in ("sym_data", "sym_valid", "s_axis_tready") + AXIL_OUTPUTS else "input"


def read_model(path):
    """Every grouped port's arc: {name: (group, direction, arc_ps or None)}."""
    ports = {}
    for name, body in pin_bodies(read_text(path)):
        group = port_group(name)
        if group is None:
            continue
        direction = direction_of(name)
        ports[name] = (group, direction, first_arc(body, PORT_GROUPS[group]["clock"], direction))
    return ports


# Ports that every model must hold, as (outputs, inputs): 256 symbol bits and
# sym_valid; the payload port's 128 data bits, valid and ready; the AXI4-Lite
# ports. The two low address bits of each channel are unread, and bit 0 of
# either response is constant (OKAY or SLVERR), so those six have no arc.
EXPECTED = {"sym": (257, 0), "s_axis": (1, 129), "s_axil": (41, 73)}
NO_ARC = {"s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"}


def budget_ps(group, period_ps):
    spec = PORT_GROUPS[group]
    return round(spec["periods"] * period_ps - spec["outside_ps"] - SETUP_UNCERTAINTY_PS, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("models", nargs="+", help="LABEL=PATH of each Liberty model")
    parser.add_argument("--json", help="figures out")
    parser.add_argument("--arcs-tsv", help="every output port's arc of the first model, for the layout's ECO")
    parser.add_argument("--equal", action="store_true", help="fail unless every model gives the same symbol arcs")
    parser.add_argument("--tolerance", type=float, default=0.0, help="ps by which arcs may differ under --equal")
    parser.add_argument("--period-ps", type=float,
                        help="the grade's period of clk; each arc must lie within its budget")
    args = parser.parse_args()

    figures = {}
    arcs = {}
    failed = False
    for entry in args.models:
        label, _, path = entry.partition("=")
        if not os.path.exists(path):
            print(f"FAIL  {label}: no model at {path}")
            failed = True
            continue
        ports = read_model(path)
        counts = {group: [0, 0] for group in PORT_GROUPS}
        missing = []
        for name, (group, direction, arc) in ports.items():
            counts[group][0 if direction == "output" else 1] += 1
            if (arc is None) != (name in NO_ARC):
                missing.append(name)
        short = [f"{group} {tuple(counts[group])} of {EXPECTED[group]}" for group in PORT_GROUPS
                 if tuple(counts[group]) != EXPECTED[group]]
        if missing or short:
            print(f"FAIL  {label}: ports with an arc missing, or one where none is expected: "
                  f"{', '.join(missing[:5]) or 'none'}"
                  f"{' and more' if len(missing) > 5 else ''}; outputs and inputs short of the port list: "
                  f"{'; '.join(short) or 'none'}")
            failed = True
            continue
        data = [ports[f"sym_data[{bit}]"][2] for bit in range(256)]
        valid = ports["sym_valid"][2]
        ready = ports["s_axis_tready"][2]

        def worst(group, direction):
            names = [name for name, (g, d, arc) in ports.items() if g == group and d == direction and arc is not None]
            name = max(names, key=lambda name: ports[name][2])
            return name, ports[name][2]

        payload_name, payload_setup = worst("s_axis", "input")
        axil_out_name, axil_out = worst("s_axil", "output")
        axil_in_name, axil_in = worst("s_axil", "input")
        figures[label] = {"sym_data_min_ps": min(data), "sym_data_max_ps": max(data), "sym_valid_ps": valid,
                          "s_axis_tready_ps": ready, "s_axis_setup_max_ps": payload_setup,
                          "s_axil_output_max_ps": axil_out, "s_axil_setup_max_ps": axil_in}
        arcs[label] = data + [valid]
        print(f"{label:24s} sym_data {min(data):6.1f} to {max(data):6.1f} ps, sym_valid {valid:6.1f} ps, "
              f"s_axis_tready {ready:6.1f} ps")
        print(f"{'':24s} setup: s_axis {payload_setup:6.1f} ps ({payload_name}), s_axil {axil_in:6.1f} ps "
              f"({axil_in_name}); s_axil outputs {axil_out:6.1f} ps ({axil_out_name})")
        if args.arcs_tsv and label == args.models[0].partition("=")[0]:
            with open(args.arcs_tsv, "w") as handle:
                handle.write("port\tclock\toutside_ps\tuncertainty_ps\tarc_ps\n")
                for name, (group, direction, arc) in sorted(ports.items()):
                    if direction == "output" and arc is not None:
                        spec = PORT_GROUPS[group]
                        handle.write(f"{name}\t{spec['clock']}\t{spec['outside_ps']:g}\t{SETUP_UNCERTAINTY_PS:g}\t"
                                     f"{arc:.2f}\n")
        if args.period_ps:
            budgets = {group: budget_ps(group, args.period_ps) for group in PORT_GROUPS}
            worst_symbol = max(range(257), key=lambda index: arcs[label][index])
            symbol = "sym_valid" if worst_symbol == 256 else f"sym_data[{worst_symbol}]"
            checks = ((symbol, "", arcs[label][worst_symbol], budgets["sym"]),
                      ("s_axis_tready", "", ready, budgets["s_axis"]),
                      (payload_name, "setup ", payload_setup, budgets["s_axis"]),
                      (axil_out_name, "", axil_out, budgets["s_axil"]),
                      (axil_in_name, "setup ", axil_in, budgets["s_axil"]))
            for port, kind, delay, budget in checks:
                failed |= delay > budget
                verdict = "FAIL " if delay > budget else "ok   "
                print(f"{verdict} {label}: {port} {kind}{delay:.1f} ps, budget {budget:.1f} ps "
                      f"at a period of {args.period_ps:g} ps")
            figures[label].update({"period_ps": args.period_ps, "sym_budget_ps": budgets["sym"],
                                   "s_axis_tready_budget_ps": budgets["s_axis"],
                                   "s_axil_budget_ps": budgets["s_axil"]})
    if args.equal and len(arcs) > 1:
        labels = list(arcs)
        for label in labels[1:]:
            steps = [index for index, (one, other) in enumerate(zip(arcs[labels[0]], arcs[label])) if one != other]
            differ = [index for index in steps
                      if abs(arcs[labels[0]][index] - arcs[label][index]) > args.tolerance + 1e-9]
            if steps and not differ:
                worst_step = max(abs(arcs[labels[0]][index] - arcs[label][index]) for index in steps)
                print(f"ok    {label}: {len(steps)} of 257 arcs differ from {labels[0]} by at most "
                      f"{worst_step:.3f} ps, within {args.tolerance:g} ps; the others are equal")
                continue
            if differ:
                name = "sym_valid" if differ[0] == 256 else f"sym_data[{differ[0]}]"
                print(f"FAIL  {label}: {len(differ)} of 257 arcs differ from {labels[0]}, such as {name}")
                failed = True
            else:
                print(f"ok    {label}: all 257 arcs equal those of {labels[0]}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

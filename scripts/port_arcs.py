#!/usr/bin/env python3
"""Clock-to-output arcs of the symbol and ready ports in hand-off timing models, against a grade's budgets."""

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


# The model holds one arc a mode, the functional mode's first. Its delay at
# the smallest clock slew and load, the slower of rise and fall, is taken.
def first_arc_delay(body):
    for arc in groups(body, "timing"):
        if not re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
            continue
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            for table in groups(arc, kind):
                values = re.search(r"values\s*\(\s*\"([^\"]*)\"", table)
                if values:
                    delays.append(float(values.group(1).split(",")[0]))
        if len(delays) != 2:
            return None
        return max(delays)
    return None


# The functional constraints' output delays and setup uncertainty, in ps.
# What is left of the period is the block's own budget for each port.
OUTPUT_DELAY_PS = {"sym": 355.0, "s_axis_tready": 400.0}
SETUP_UNCERTAINTY_PS = 27.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="LABEL=PATH of each Liberty model")
    parser.add_argument("--json", help="figures out")
    parser.add_argument("--equal", action="store_true", help="fail unless every model gives the same arcs")
    parser.add_argument("--tolerance", type=float, default=0.0, help="ps by which arcs may differ under --equal")
    parser.add_argument("--period-ps", type=float,
                        help="the grade's period of clk; each arc must lie within its budget")
    args = parser.parse_args()

    budgets = {}
    if args.period_ps:
        budgets = {port: round(args.period_ps - delay - SETUP_UNCERTAINTY_PS, 3)
                   for port, delay in OUTPUT_DELAY_PS.items()}

    figures = {}
    arcs = {}
    failed = False
    for entry in args.models:
        label, _, path = entry.partition("=")
        if not os.path.exists(path):
            print(f"FAIL  {label}: no model at {path}")
            failed = True
            continue
        data, valid, ready = {}, None, None
        for name, body in pin_bodies(read_text(path)):
            if name.startswith("sym_data["):
                data[int(name[9:-1])] = first_arc_delay(body)
            elif name == "sym_valid":
                valid = first_arc_delay(body)
            elif name == "s_axis_tready":
                ready = first_arc_delay(body)
        data = [data.get(bit) for bit in range(256)]
        if None in data or valid is None or ready is None:
            print(f"FAIL  {label}: {256 - data.count(None)} sym_data arcs of 256 read, "
                  f"sym_valid {'read' if valid else 'missing'}, s_axis_tready {'read' if ready else 'missing'}")
            failed = True
            continue
        figures[label] = {"sym_data_min_ps": min(data), "sym_data_max_ps": max(data), "sym_valid_ps": valid,
                          "s_axis_tready_ps": ready}
        arcs[label] = data + [valid]
        print(f"{label:24s} sym_data {min(data):6.1f} to {max(data):6.1f} ps, sym_valid {valid:6.1f} ps, "
              f"s_axis_tready {ready:6.1f} ps")
        if budgets:
            worst = max(range(257), key=lambda index: arcs[label][index])
            symbol = "sym_valid" if worst == 256 else f"sym_data[{worst}]"
            for port, delay, budget in ((symbol, arcs[label][worst], budgets["sym"]),
                                        ("s_axis_tready", ready, budgets["s_axis_tready"])):
                failed |= delay > budget
                verdict = "FAIL " if delay > budget else "ok   "
                print(f"{verdict} {label}: {port} {delay:.1f} ps, budget {budget:.1f} ps "
                      f"at a period of {args.period_ps:g} ps")
            figures[label].update({"period_ps": args.period_ps, "sym_budget_ps": budgets["sym"],
                                   "s_axis_tready_budget_ps": budgets["s_axis_tready"]})
    if args.equal and len(arcs) > 1:
        labels = list(arcs)
        for label in labels[1:]:
            steps = [index for index, (one, other) in enumerate(zip(arcs[labels[0]], arcs[label])) if one != other]
            differ = [index for index in steps
                      if abs(arcs[labels[0]][index] - arcs[label][index]) > args.tolerance + 1e-9]
            if steps and not differ:
                worst = max(abs(arcs[labels[0]][index] - arcs[label][index]) for index in steps)
                print(f"ok    {label}: {len(steps)} of 257 arcs differ from {labels[0]} by at most {worst:.3f} ps, "
                      f"within {args.tolerance:g} ps; the others are equal")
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

#!/usr/bin/env python3
"""Write or check the design file of a speed grade from design.json."""

import argparse
import difflib
import json
import sys


def graded(design, period_ns):
    grade = json.loads(json.dumps(design))
    base = grade["clocks"][0]["period_ns"]

    # ctrl_clk is clk divided outside the block, so every clock keeps its
    # ratio to clk.
    for clock in grade["clocks"]:
        for key in ("period_ns", "target_ns"):
            if clock.get(key) is not None:
                clock[key] = round(clock[key] * period_ns / base, 4)

    # The bench runs at 0.888889 ns unless told otherwise.
    plusargs = []
    for entry in grade["bench"]["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+period_ns=")]
        plusargs.append(" ".join(words + [f"+period_ns={period_ns:g}"]))
    grade["bench"]["plusargs"] = plusargs
    return json.dumps(grade, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design file of the 1.125 GHz grade")
    parser.add_argument("output", help="the grade's design file")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's period of clk")
    parser.add_argument("--check", action="store_true", help="compare the grade's file instead of writing it")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = graded(json.load(handle), args.period_ns)
    if not args.check:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"wrote {args.output} from {args.design} at {args.period_ns:g} ns")
        return 0

    try:
        with open(args.output) as handle:
            kept = handle.read()
    except OSError as error:
        print(f"FAIL  {args.output}: {error.strerror}")
        return 1
    if kept != text:
        print(f"FAIL  {args.output} differs from {args.design} at {args.period_ns:g} ns:")
        sys.stdout.writelines(difflib.unified_diff(kept.splitlines(True), text.splitlines(True),
                                                   args.output, "expected", n=1))
        return 1
    print(f"ok    {args.output} follows {args.design} at {args.period_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

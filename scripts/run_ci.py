#!/usr/bin/env python3
"""Run the continuous-integration steps in order and report each one."""

import argparse
import subprocess
import sys
import time

STEPS = [
    ("model", ["python3", "-m", "unittest", "discover", "-s", "tests", "-p", "test_*.py"]),
    ("generated files", ["python3", "model/gen_all.py", "--check"]),
    ("sign-off front end", ["make", "ci-signoff"]),
    ("ECO patches and bench", ["make", "ci-eco-signoff"]),
    ("flow to global placement", ["make", "ci-flow"]),
    ("equivalence", ["make", "ci-equivalence"]),
    ("early sign-off", ["make", "ci-early"]),
    ("floorplan and scan targets", ["make", "ci-floorplan"]),
    ("own checks fail on bad input", ["make", "ci-bad-inputs"]),
    ("assertions catch hand-made mutants", ["make", "hand-mutants"]),
    ("assertions catch the ECO's mutants", ["make", "eco-hand-mutants"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for name, command in STEPS:
        if args.only and name not in args.only:
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"=== {name}: passed in {seconds:.0f} s", flush=True)
        else:
            failed += 1
            print(f"=== {name}: FAILED (exit {result.returncode}) in {seconds:.0f} s", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

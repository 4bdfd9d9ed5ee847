#!/usr/bin/env python3
"""Run the continuous-integration steps in lanes side by side and report each one."""

import argparse
import os
import signal
import subprocess
import sys
import threading
import time

# Threads of each lane's steps. Together they stay within the 15 cores of the
# CI machine, since the lanes run at the same time.
SIGNOFF_CORES = 4
FLOW_CORES = 4
MUTANT_BUILDS = 3


def flow_steps(revision):
    """The flow to placement and its checks for one layout revision."""
    label = "" if revision == "C" else f"revision {revision}: "
    setting = [] if revision == "C" else [f"LAYOUT_REVISION={revision}"]
    steps = [
        ("flow to placement", "ci-flow"),
        ("equivalence", "ci-equivalence"),
        ("early sign-off at both grades", "ci-early"),
        ("floorplan and scan targets", "ci-floorplan"),
        ("own checks fail on bad input", "ci-bad-inputs"),
    ]
    return [(label + name, ["make", target] + setting + [f"NUM_CORES={FLOW_CORES}"]) for name, target in steps]


# Steps in a lane run in order; the lanes run at the same time. Revisions C
# and D share one synthesis, so their flows stay in one lane; revision E has
# its own synthesis and RTL, so its flow follows the single-port front end.
LANES = [
    [
        ("sign-off front end", ["make", "ci-signoff", f"CI_SIGNOFF_CORES={SIGNOFF_CORES}"]),
        ("bench at 1.25 GHz", ["make", "ci-bench-1250", f"CI_SIGNOFF_CORES={SIGNOFF_CORES}"]),
    ],
    flow_steps("C") + flow_steps("D"),
    [
        ("model and generated files", ["make", "model-test"]),
        ("assertions catch hand-made mutants", ["make", "hand-mutants", f"HAND_MUTANT_BUILDS={MUTANT_BUILDS}"]),
        ("systematic buffer unit bench", ["make", "sysbuf-tests"]),
        ("single-port rule fails on a late reader", ["make", "sysbuf-tests-bad"]),
    ],
    [
        ("1P sign-off front end", ["make", "ci-signoff-1p", f"CI_SIGNOFF_CORES={SIGNOFF_CORES}"]),
        ("1P bench at 1.25 GHz", ["make", "ci-bench-1p-1250", f"CI_SIGNOFF_CORES={SIGNOFF_CORES}"]),
    ] + flow_steps("E"),
]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def run_step(name, command, log_path, timeout):
    """Runs one step into its own log; returns its verdict, exit code and seconds."""
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       start_new_session=True)
        except OSError as error:
            log.write(f"could not start: {error}\n")
            return "FAILED", None, time.time() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            log.write(f"stopped after {timeout} s\n")
            return "TIMED OUT", None, time.time() - start
    return ("passed" if code == 0 else "FAILED"), code, time.time() - start


def run_lane(steps, logs, timeout, results):
    for name, command in steps:
        log_path = os.path.join(logs, name.replace(" ", "_").replace("'", "") + ".log")
        say(f"=== {name}: started, {' '.join(command)}")
        verdict, code, seconds = run_step(name, command, log_path, timeout)
        results[name] = (verdict, code, seconds)
        with open(log_path, errors="replace") as handle:
            text = handle.read()
        ending = "" if code in (0, None) else f" (exit {code})"
        with print_lock:
            print(f"=== {name}: log {log_path}", flush=True)
            sys.stdout.write(text if text.endswith("\n") or not text else text + "\n")
            print(f"=== {name}: {verdict}{ending} in {seconds:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="names of the steps to run")
    parser.add_argument("--logs", default="build/ci/logs", help="folder for the steps' logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one step")
    args = parser.parse_args()

    names = [name for lane in LANES for name, _ in lane]
    if args.only and set(args.only) - set(names):
        parser.error(f"unknown step: {', '.join(sorted(set(args.only) - set(names)))}")
    lanes = [[(name, command) for name, command in lane if not args.only or name in args.only] for lane in LANES]
    os.makedirs(args.logs, exist_ok=True)

    start = time.time()
    results = {}
    threads = [threading.Thread(target=run_lane, args=(lane, args.logs, args.timeout, results)) for lane in lanes if lane]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    total = time.time() - start

    # SUMMARY
    print()
    for index, lane in enumerate(lanes, 1):
        for name, _ in lane:
            verdict, code, seconds = results.get(name, ("FAILED", None, 0.0))
            print(f"lane {index}  {name:44} {verdict:9} {seconds:6.0f} s")
    passed = sum(verdict == "passed" for verdict, _, _ in results.values())
    failed = sum(len(lane) for lane in lanes) - passed
    print(f"{passed} passed, {failed} failed, {total / 60:.1f} min in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

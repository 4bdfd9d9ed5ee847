#!/usr/bin/env python3
"""Run the systematic buffer's unit bench on one memory set and fail unless every run prints its PASS line."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = "tests/own/sysbuf_1p_tb.sv"
TOP = "sysbuf_1p_tb"

MEMORY_SETS = {
    "two-port": {
        "design": "design.json",
        "models": ["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"],
        "defines": [],
    },
    "1p": {
        "design": "designs/witherite_psm_1p.json",
        "models": ["sim/fakeram_256x64.sv", "sim/fakeram7_128x64.sv", "sim/fakeram_32x46.sv"],
        "defines": ["WPSM_MEMORY_1P"],
    },
}

RUNS = [
    ("back_to_back", 1),
    ("stall_frame_end", 1),
    ("stall_pair", 1),
    ("reset_mid_pair", 1),
    ("reset_mid_frame", 1),
    ("abort", 1),
    ("scan_shift", 1),
    ("idle", 1),
    ("random", 1),
    ("random", 2),
    ("random", 3),
    ("random", 4),
    ("random", 5),
    ("random", 6),
]

PASS = re.compile(r"^SYSBUF PASS\s*$", re.M)
BENCH_FAILURE = re.compile(r"^SYSBUF FAIL\b.*$", re.M)
FAILURE = re.compile(r"^(?:ERROR|FATAL)\b.*$", re.M)


def kit_models():
    """The kit's models of the cells that the RTL instantiates (the clock gate and the synchronizers' bypass)."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in ("SEQ", "AO"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise SystemExit(f"no {group} cell models under {folder}")
        models.append(found[-1])
    return models


def file_list(args):
    memory = MEMORY_SETS[args.memory_set]
    with open(os.path.join(ROOT, memory["design"])) as handle:
        design = json.load(handle)
    defines = list(dict.fromkeys(design.get("defines", []) + memory["defines"]))
    sources = design["files"] + memory["models"] + [BENCH]

    replacements = {}
    for item in args.replace or []:
        name, _, copy = item.partition("=")
        if not copy:
            raise SystemExit(f"--replace takes FILE=COPY, not {item}")
        if name not in sources:
            raise SystemExit(f"--replace: {name} is not a source of the {args.memory_set} set")
        if not os.path.isfile(copy):
            raise SystemExit(f"--replace: no file {copy}")
        replacements[name] = os.path.abspath(copy)

    lines = [f"-D {define}" for define in defines]
    lines += [f"-I {os.path.join(ROOT, folder)}" for folder in design.get("inc", [])]
    for path in sources:
        full = replacements.get(path, os.path.join(ROOT, path))
        if not os.path.isfile(full):
            raise SystemExit(f"missing source {path}")
        lines.append(full)
    lines += [f"-v {model}" for model in kit_models()]

    target = os.path.join(args.work, "files.f")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target


def run(name, seed, files, args):
    label = f"{name}_seed{seed}"
    log = os.path.join(args.work, f"{label}.log")
    command = [sys.executable, os.path.join(ROOT, "tools", "simulate.py"), "--top", TOP, "--files", files,
               f"+test={name}", f"+seed={seed}"] + [f"+{plusarg.lstrip('+')}" for plusarg in args.plusarg]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as handle:
        text = handle.read()

    failure = BENCH_FAILURE.search(text) or FAILURE.search(text)
    if code is None:
        reason = f"timed out after {args.timeout} s"
    elif failure:
        reason = failure.group(0).strip()
    elif code != 0:
        message = re.search(r"^.*\berror:.*$", text, re.M)
        reason = f"exit {code}" + (f": {message.group(0).strip()}" if message else "")
    elif not PASS.search(text):
        reason = "no SYSBUF PASS line"
    else:
        reason = None
    return label, reason, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--memory-set", required=True, choices=sorted(MEMORY_SETS))
    parser.add_argument("--work", default=None, help="folder for the file list and the logs")
    parser.add_argument("--replace", action="append", metavar="FILE=COPY",
                        help="simulate COPY in place of the source FILE (a path as the design lists it)")
    parser.add_argument("--only", nargs="*", help="test names to run")
    parser.add_argument("--plusarg", action="append", default=[], help="one more plusarg for every run")
    parser.add_argument("--parallel", type=int, default=4, help="runs at a time, at most 4")
    parser.add_argument("--timeout", type=int, default=60, help="seconds for one run")
    args = parser.parse_args()

    if not 1 <= args.parallel <= 4:
        parser.error("use 1 to 4 runs at a time")
    if args.work is None:
        args.work = os.path.join(ROOT, "build", "sysbuf_tb", args.memory_set)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    files = file_list(args)

    unknown = sorted(set(args.only or []) - {name for name, _ in RUNS})
    if unknown:
        parser.error(f"no test {', '.join(unknown)}")
    runs = [(name, seed) for name, seed in RUNS if not args.only or name in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        results = list(pool.map(lambda item: run(item[0], item[1], files, args), runs))

    failed = 0
    for label, reason, log in results:
        if reason is None:
            print(f"ok    {label}")
        else:
            failed += 1
            print(f"FAIL  {label}: {reason} ({log})")
    print(f"{len(results) - failed} of {len(results)} runs passed on the {args.memory_set} set")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

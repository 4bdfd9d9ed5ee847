#!/usr/bin/env python3
"""Build the patched bench on mutants of STATUS.strobe_error in the patched RTL and require that the
strobe_error assertions catch each one."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "assertions"))

from hand_mutants import Edit, build, judge, kit_models, run  # noqa: E402

CSR = "rtl/wpsm_csr.sv"
TABLES = ["+test=tables"]
CORE_RESET = ["+test=core_reset", "+seed=1"]
CTRL_RESET = ["+test=ctrl_reset", "+seed=1"]

SET = "assign strobe_error_set   = execute & strobe_fault;"
CLEAR = "assign strobe_error_clear = status_clear & cmd_wdata_q[3];"
RESET = "if (reset) begin\n      strobe_error_q <= 1'b0;"
READ = "register_read[3]     = strobe_error_q;"

# Each mutant lists its edits of the patched wpsm_csr.sv, the bench run that
# must fail, and the assertions that may report it.
MUTANTS = [
    {
        "name": "set_stuck_0",
        "about": "strobe_error_set stuck at 0",
        "edits": [Edit(CSR, SET, "assign strobe_error_set   = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_set_by_partial_write"],
    },
    {
        "name": "set_mapped_only",
        "about": "strobe_error_set only for a mapped address",
        "edits": [Edit(CSR, SET, "assign strobe_error_set   = execute & strobe_fault & mapped;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_set_by_partial_write"],
    },
    {
        "name": "set_by_every_write",
        "about": "strobe_error_set by every executed write",
        "edits": [Edit(CSR, SET, "assign strobe_error_set   = execute & cmd_write_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_held_otherwise", r"u_csr\.strobe_error_cleared_by_status_write"],
    },
    {
        "name": "clear_stuck_0",
        "about": "strobe_error_clear stuck at 0",
        "edits": [Edit(CSR, CLEAR, "assign strobe_error_clear = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_cleared_by_status_write"],
    },
    {
        "name": "clear_by_data_bit_2",
        "about": "strobe_error_clear from data bit 2 instead of bit 3",
        "edits": [Edit(CSR, CLEAR, "assign strobe_error_clear = status_clear & cmd_wdata_q[2];")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_cleared_by_status_write", r"u_csr\.strobe_error_held_otherwise"],
    },
    {
        "name": "no_core_reset",
        "about": "strobe_error_q not cleared by the core reset",
        "edits": [Edit(CSR, RESET, "if (1'b0) begin\n      strobe_error_q <= 1'b0;")],
        "run": CORE_RESET,
        "expect": [r"u_csr\.strobe_error_cleared_by_reset"],
    },
    {
        "name": "control_reset_clears",
        "about": "strobe_error_q cleared by the control reset too",
        "edits": [Edit(CSR, RESET, "if (reset | ctrl_in_reset) begin\n      strobe_error_q <= 1'b0;")],
        "run": CTRL_RESET,
        "expect": [r"u_csr\.strobe_error_held_otherwise"],
    },
    {
        "name": "read_stuck_0",
        "about": "STATUS bit 3 read as 0",
        "edits": [Edit(CSR, READ, "register_read[3]     = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_read_back"],
    },
    {
        "name": "read_busy_error",
        "about": "STATUS bit 3 read from busy_error_q",
        "edits": [Edit(CSR, READ, "register_read[3]     = busy_error_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_read_back"],
    },
    {
        "name": "read_in_ctrl",
        "about": "strobe_error_q also read as bit 3 of CTRL",
        "edits": [Edit(CSR, "register_read[0] = enable_q;",
                       "register_read[0] = enable_q;\n      register_read[3] = strobe_error_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_only_in_status"],
    },
]


def bench_verdict(case, args):
    """What the bench itself said in the mutant's run."""
    label = "_".join(arg.lstrip("+").replace("=", "-") for arg in case["run"])
    log = os.path.join(args.work, case["name"], f"run_{label}.log")
    if not os.path.isfile(log):
        return "no log"
    with open(log) as handle:
        text = handle.read()
    failed = re.search(r"^BENCH FAIL cycle \d+: (.*)$", text, re.M)
    if failed:
        return "bench failed: " + failed.group(1)
    return "bench passed" if re.search(r"^BENCH PASS\s*$", text, re.M) else "bench ended without a verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "eco", "hand_mutants"))
    parser.add_argument("--design", default=os.path.join(ROOT, "eco", "design.json"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "build", "eco", "src", "rtl"),
                        help="the patched RTL folder to copy")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--parallel", type=int, default=2, help="builds at a time, at most 3")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build, at most 4")
    parser.add_argument("--period-ns", default="0.8889")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one bench run")
    args = parser.parse_args()

    if not 1 <= args.parallel <= 3 or not 1 <= args.jobs <= 4 or args.parallel * args.jobs > 4:
        parser.error("use at most 3 builds at a time, 4 jobs a build and 4 jobs in all")
    start = time.time()
    with open(args.design) as handle:
        design = json.load(handle)
    missing = [path for path in design["bench"]["files"] if not os.path.isfile(os.path.join(ROOT, path))]
    if missing or not os.path.isdir(args.rtl):
        print(f"ERROR no patched sources ({', '.join(missing) or args.rtl}); make eco-src first")
        return 1
    mutants = [case for case in MUTANTS if not args.only or case["name"] in args.only]
    if args.only and len(mutants) != len(args.only):
        parser.error("unknown mutant name")

    # Every edit must apply exactly once before anything is built.
    failed = False
    for case in mutants:
        scratch = os.path.join(args.work, "check", case["name"])
        shutil.rmtree(scratch, ignore_errors=True)
        shutil.copytree(args.rtl, scratch)
        try:
            for edit in case["edits"]:
                edit.apply(scratch)
        except (ValueError, OSError) as error:
            print(f"{case['name']}: ERROR {error}")
            failed = True
    shutil.rmtree(os.path.join(args.work, "check"), ignore_errors=True)
    if failed:
        return 1

    try:
        models = kit_models()
    except FileNotFoundError as error:
        print(f"ERROR {error}")
        return 1
    base = {"name": "unmutated", "edits": []}
    base_runs = []
    for case in mutants:
        if case["run"] not in base_runs:
            base_runs.append(case["run"])

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        builds = {pool.submit(build, case, design, args, models): case for case in [base] + mutants}
        for future in concurrent.futures.as_completed(builds):
            case = builds[future]
            try:
                binary = future.result()
            except (RuntimeError, OSError) as error:
                results[case["name"]] = ("ERROR", str(error))
                continue
            if case is base:
                notes = []
                for plusargs in base_runs:
                    text, passed, code, log = run(base, binary, plusargs, args)
                    if not passed:
                        notes.append(f"{' '.join(plusargs)} failed (exit {code}, see {log})")
                results["unmutated"] = ("FAIL", "; ".join(notes)) if notes else (
                    "PASS", "BENCH PASS in " + ", ".join(" ".join(plusargs) for plusargs in base_runs))
            else:
                results[case["name"]] = judge(case, binary, args)

    verdict, detail = results["unmutated"]
    print(f"{'unmutated':22} {verdict}: {detail}")
    caught = 0
    for case in mutants:
        verdict, detail = results[case["name"]]
        caught += verdict == "CAUGHT"
        print(f"{case['name']:22} {verdict}: {detail}  [{case['about']}; {' '.join(case['run'])}; "
              f"{bench_verdict(case, args)}]")
    print(f"{caught} of {len(mutants)} mutants caught, {time.time() - start:.0f} s")
    return 0 if results["unmutated"][0] == "PASS" and caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())

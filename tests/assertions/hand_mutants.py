#!/usr/bin/env python3
"""Build the bench on mutated copies of the RTL and require that the RTL assertions catch each mutant."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

WORKLOAD = ["+test=workload"]
ENABLE = ["+test=enable"]
TABLES = ["+test=tables"]
CORE_RESET = ["+test=core_reset", "+seed=1"]
CTRL_RESET = ["+test=ctrl_reset", "+seed=1"]

# The released bench never takes a partial or clearing write into a reset, so
# the mutants of that case run a directed bench of their own.
RESETS_BENCH = {"top": "strobe_error_resets_tb", "files": ["tests/assertions/strobe_error_resets_tb.sv"]}
RESETS = ["+test=strobe_error_resets"]


class Edit:
    """Replace text that must occur exactly once in one RTL file."""

    def __init__(self, path, old, new):
        self.path, self.old, self.new = path, old, new

    def apply(self, rtl):
        target = os.path.join(rtl, os.path.basename(self.path))
        with open(target) as handle:
            text = handle.read()
        count = text.count(self.old)
        if count != 1:
            raise ValueError(f"{self.path}: {self.old!r} occurs {count} times, not once")
        with open(target, "w") as handle:
            handle.write(text.replace(self.old, self.new))


class Clone:
    """Append a mutated copy of a module under a new name, for a change in one instance alone."""

    def __init__(self, path, module, name, old, new):
        self.path, self.module, self.name, self.old, self.new = path, module, name, old, new

    def apply(self, rtl):
        target = os.path.join(rtl, os.path.basename(self.path))
        with open(target) as handle:
            text = handle.read()
        match = re.search(r"^module\s+" + self.module + r"\b.*?^endmodule", text, re.S | re.M)
        if not match:
            raise ValueError(f"{self.path}: no module {self.module}")
        body = match.group(0)
        count = body.count(self.old)
        if count != 1:
            raise ValueError(f"{self.path}: {self.old!r} occurs {count} times in {self.module}, not once")
        body = re.sub(r"^module\s+" + self.module + r"\b", "module " + self.name, body, count=1, flags=re.M)
        with open(target, "w") as handle:
            handle.write(text + "\n" + body.replace(self.old, self.new) + "\n")


# Each mutant lists its edits, the bench run that must fail, and the
# assertions (instance path and label) that may report it.
MUTANTS = [
    {
        "name": "gearbox_hold_stuck_1",
        "about": "u_gearbox.hold stuck at 1 in unit_enable",
        "edits": [Edit("rtl/wpsm_gearbox.sv", "alloc_abort_q | hold | (enable_q", "alloc_abort_q | 1'b1 | (enable_q")],
        "run": WORKLOAD,
        "expect": [r"u_gearbox\.unit_gate_closed_when_idle"],
    },
    {
        "name": "sysbuf_word_abort_stuck_0",
        "about": "u_sysbuf.word_abort_q stuck at 0 in unit_enable",
        "edits": [Edit("rtl/wpsm_sysbuf.sv", "assign unit_enable = reset | sw_valid | sw_abort | word_valid_q | word_abort_q",
                       "assign unit_enable = reset | sw_valid | sw_abort | word_valid_q | 1'b0")],
        "run": ENABLE,
        "expect": [r"u_sysbuf\.unit_gate_open_when_active"],
    },
    {
        "name": "sign_pipe_busy_stuck_0",
        "about": "u_sign_pipe.busy stuck at 0",
        "edits": [Edit("rtl/wpsm_sign_pipe.sv", "assign busy     = (|valid_q) | (|abort_q);",
                       "assign busy     = 1'b0;")],
        "run": WORKLOAD,
        "expect": [r"u_sign_pipe\.busy_while_signs_held"],
    },
    {
        "name": "back_busy_terms_stuck_0",
        "about": "sysbuf_busy | parity_busy stuck at 0 in back_busy",
        "edits": [Edit("rtl/witherite_psm.sv", "assign back_busy = sysbuf_busy | parity_busy | mapper_busy;",
                       "assign back_busy = 1'b0 | mapper_busy;")],
        "run": WORKLOAD,
        "expect": [r"dut\.back_busy_is_or_of_units"],
    },
    {
        "name": "req_sync_meta_inverted",
        "about": "u_csr.u_req_sync.meta_q inverted",
        "edits": [Clone("rtl/wpsm_bit_sync.sv", "wpsm_bit_sync", "wpsm_bit_sync_inverted",
                        "meta_q <= d;", "meta_q <= ~d;"),
                  Edit("rtl/wpsm_csr.sv", "wpsm_bit_sync u_req_sync", "wpsm_bit_sync_inverted u_req_sync")],
        "run": WORKLOAD,
        "expect": [r"u_csr\.u_req_sync\.output_is_input_two_edges_late"],
    },
    {
        "name": "parity_select_gate_stuck_1",
        "about": "u_parity.u_select_gate enable stuck at 1",
        "edits": [Edit("rtl/wpsm_parity.sv", ".enable      (read_valid),", ".enable      (1'b1),")],
        "run": WORKLOAD,
        "expect": [r"u_parity\.select_gate_follows_valid", r"u_parity\.select_held_without_valid"],
    },
    {
        "name": "sysbuf_word_gate_stuck_1",
        "about": "u_sysbuf.u_word_gate enable stuck at 1",
        "edits": [Edit("rtl/wpsm_sysbuf.sv", "u_word_gate (\n    .clk_in      (unit_clk),\n    .enable      (sw_valid),",
                       "u_word_gate (\n    .clk_in      (unit_clk),\n    .enable      (1'b1),")],
        "run": WORKLOAD,
        "expect": [r"u_sysbuf\.word_gate_follows_valid"],
    },
    {
        "name": "ingress_unit_gate_stuck_1",
        "about": "u_ingress.u_unit_gate enable stuck at 1",
        "edits": [Edit("rtl/wpsm_ingress.sv", ".enable      (s_axis_tvalid),", ".enable      (1'b1),")],
        "run": WORKLOAD,
        "expect": [r"u_ingress\.unit_gate_closed_without_valid"],
    },
    {
        "name": "sign_buffer_read_stuck_1",
        "about": "u_sysbuf.u_sign_buffer.macro_ren stuck at 1",
        "edits": [Clone("rtl/wpsm_regfile_128x64.sv", "wpsm_regfile_128x64", "wpsm_regfile_128x64_read_stuck",
                        "assign macro_ren = ren & macro_open;", "assign macro_ren = 1'b1;"),
                  Edit("rtl/wpsm_sysbuf.sv", "wpsm_regfile_128x64 u_sign_buffer", "wpsm_regfile_128x64_read_stuck u_sign_buffer")],
        "run": WORKLOAD,
        "expect": [r"u_sysbuf\.sign_read_gate_follows_reader"],
    },
    {
        "name": "label_buffer_write_open_stuck_1",
        "about": "macro_open stuck at 1 in u_sysbuf.u_label_buffer.macro_wen",
        "edits": [Clone("rtl/wpsm_regfile_128x64.sv", "wpsm_regfile_128x64", "wpsm_regfile_128x64_write_open",
                        "assign macro_wen = wen & macro_open;", "assign macro_wen = wen & 1'b1;"),
                  Edit("rtl/wpsm_sysbuf.sv", "wpsm_regfile_128x64 u_label_buffer", "wpsm_regfile_128x64_write_open u_label_buffer")],
        "run": CORE_RESET,
        "expect": [r"u_sysbuf\.label_write_gate_follows_word"],
    },
    {
        "name": "mapper_mask_open",
        "about": "sym_valid_q stuck at 1 in the u_mapper output mask",
        "edits": [Edit("rtl/wpsm_mapper.sv", "sym_data_q & {GROUP_BITS{sym_valid_q}}", "sym_data_q & {GROUP_BITS{1'b1}}")],
        "run": WORKLOAD,
        "expect": [r"u_mapper\.sym_data_zero_without_valid"],
    },
    {
        "name": "mapper_mask_inverted",
        "about": "sym_valid_q inverted in the u_mapper output mask",
        "edits": [Edit("rtl/wpsm_mapper.sv", "sym_data_q & {GROUP_BITS{sym_valid_q}}", "sym_data_q & {GROUP_BITS{~sym_valid_q}}")],
        "run": WORKLOAD,
        "expect": [r"u_mapper\.g_output_check\[\d\]\.word_passes_while_valid", r"u_mapper\.sym_data_zero_without_valid"],
    },
    {
        "name": "mapper_mask_map_valid",
        "about": "map_valid_q in place of sym_valid_q in the u_mapper output mask",
        "edits": [Edit("rtl/wpsm_mapper.sv", "sym_data_q & {GROUP_BITS{sym_valid_q}}", "sym_data_q & {GROUP_BITS{map_valid_q}}")],
        "run": WORKLOAD,
        "expect": [r"u_mapper\.g_output_check\[\d\]\.word_passes_while_valid", r"u_mapper\.sym_data_zero_without_valid"],
    },
    {
        "name": "mapper_mask_last_group_open",
        "about": "the u_mapper output mask open in the last group alone",
        "edits": [Edit("rtl/wpsm_mapper.sv", "sym_data_q & {GROUP_BITS{sym_valid_q}}",
                       "sym_data_q & {GROUP_BITS{sym_valid_q | (g == GROUPS - 1)}}")],
        "run": WORKLOAD,
        "expect": [r"u_mapper\.sym_data_zero_without_valid"],
    },
]

# STATUS.strobe_error
# The assertions are written from the command registers, so each of these
# edits of the set, clear, reset or read of the bit must break one of them.
CSR = "rtl/wpsm_csr.sv"
STROBE_SET = "assign strobe_error_set   = execute & strobe_fault;"
STROBE_CLEAR = "assign strobe_error_clear = status_clear & cmd_wdata_q[3];"
STROBE_RESET = "if (reset) begin\n      strobe_error_q <= 1'b0;"
STROBE_READ = "register_read[3]     = strobe_error_q;"

MUTANTS += [
    {
        "name": "strobe_error_set_stuck_0",
        "about": "strobe_error_set stuck at 0",
        "edits": [Edit(CSR, STROBE_SET, "assign strobe_error_set   = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_set_by_partial_write"],
    },
    {
        "name": "strobe_error_set_mapped_only",
        "about": "strobe_error_set only for a mapped address",
        "edits": [Edit(CSR, STROBE_SET, "assign strobe_error_set   = execute & strobe_fault & mapped;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_set_by_partial_write"],
    },
    {
        "name": "strobe_error_set_by_every_write",
        "about": "strobe_error_set by every executed write",
        "edits": [Edit(CSR, STROBE_SET, "assign strobe_error_set   = execute & cmd_write_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_held_otherwise", r"u_csr\.strobe_error_cleared_by_status_write"],
    },
    {
        "name": "strobe_error_clear_stuck_0",
        "about": "strobe_error_clear stuck at 0",
        "edits": [Edit(CSR, STROBE_CLEAR, "assign strobe_error_clear = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_cleared_by_status_write"],
    },
    {
        "name": "strobe_error_clear_by_bit_2",
        "about": "strobe_error_clear from data bit 2 instead of bit 3",
        "edits": [Edit(CSR, STROBE_CLEAR, "assign strobe_error_clear = status_clear & cmd_wdata_q[2];")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_cleared_by_status_write", r"u_csr\.strobe_error_held_otherwise"],
    },
    {
        "name": "strobe_error_no_core_reset",
        "about": "strobe_error_q not cleared by the core reset",
        "edits": [Edit(CSR, STROBE_RESET, "if (1'b0) begin\n      strobe_error_q <= 1'b0;")],
        "run": CORE_RESET,
        "expect": [r"u_csr\.strobe_error_cleared_by_reset"],
    },
    {
        "name": "strobe_error_ctrl_reset_clears",
        "about": "strobe_error_q cleared by the control reset too",
        "edits": [Edit(CSR, STROBE_RESET, "if (reset | ctrl_in_reset) begin\n      strobe_error_q <= 1'b0;")],
        "run": CTRL_RESET,
        "expect": [r"u_csr\.strobe_error_held_otherwise"],
    },
    {
        "name": "strobe_error_read_stuck_0",
        "about": "STATUS bit 3 read as 0",
        "edits": [Edit(CSR, STROBE_READ, "register_read[3]     = 1'b0;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_read_back"],
    },
    {
        "name": "strobe_error_read_busy_error",
        "about": "STATUS bit 3 read from busy_error_q",
        "edits": [Edit(CSR, STROBE_READ, "register_read[3]     = busy_error_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_read_back"],
    },
    {
        "name": "strobe_error_read_in_ctrl",
        "about": "strobe_error_q also read as bit 3 of CTRL",
        "edits": [Edit(CSR, "register_read[0] = enable_q;",
                       "register_read[0] = enable_q;\n      register_read[3] = strobe_error_q;")],
        "run": TABLES,
        "expect": [r"u_csr\.strobe_error_only_in_status"],
    },
    {
        "name": "strobe_error_set_off_in_ctrl_reset",
        "about": "strobe_error_set held off while the core sees the control reset",
        "edits": [Edit(CSR, STROBE_SET, "assign strobe_error_set   = execute & strobe_fault & ~ctrl_in_reset;")],
        "bench": RESETS_BENCH,
        "run": RESETS,
        "expect": [r"u_csr\.strobe_error_set_by_partial_write"],
    },
    {
        "name": "strobe_error_clear_off_in_ctrl_reset",
        "about": "strobe_error_clear held off while the core sees the control reset",
        "edits": [Edit(CSR, STROBE_CLEAR, "assign strobe_error_clear = status_clear & cmd_wdata_q[3] & ~ctrl_in_reset;")],
        "bench": RESETS_BENCH,
        "run": RESETS,
        "expect": [r"u_csr\.strobe_error_cleared_by_status_write"],
    },
    {
        "name": "strobe_error_set_port_closed",
        "about": "strobe_error_set without port_open, by a partial write that reaches a closed port",
        "edits": [Edit(CSR, STROBE_SET, "assign strobe_error_set   = cmd_valid_q & (cmd_tag_q != '0) & strobe_fault;")],
        "bench": RESETS_BENCH,
        "run": RESETS,
        "expect": [r"u_csr\.strobe_error_held_otherwise"],
    },
]

ASSERTION = re.compile(r"Assertion failed in (\S+?):?\s")


def kit_models():
    """The kit's behavioural models of the two cells that the RTL instantiates."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    models = []
    for group in ("SEQ", "AO"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise FileNotFoundError(f"no {group} cell models under {folder}")
        models.append(found[-1])
    return models


def build(case, design, args, models):
    """Copy the RTL, apply the edits and build the bench as the sign-off builds it."""
    work = os.path.join(args.work, case["name"])
    shutil.rmtree(work, ignore_errors=True)
    rtl = os.path.join(work, "rtl")
    shutil.copytree(args.rtl, rtl)
    for edit in case["edits"]:
        edit.apply(rtl)

    sources = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    macros = [os.path.join(ROOT, "sim", name + ".sv") for name in design["macros"]]
    top = case.get("bench", design["bench"])["top"]
    bench = [os.path.join(ROOT, path) for path in case.get("bench", design["bench"])["files"]]
    obj = os.path.join(work, "obj")
    verilate = ["verilator", "--timing", "--timescale", design["bench"]["timescale"], "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", top, "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", "4", "--output-split-cfuncs", "1000",
                "-I" + os.path.join(ROOT, "tb"), "-I" + rtl, "-I" + ROOT]
    for model in models:
        verilate += ["-v", model]
    verilate += macros + sources + bench
    compile_ = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(args.jobs),
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]

    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        for command in (verilate, compile_):
            handle.write(" ".join(command) + "\n")
            handle.flush()
            if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
                raise RuntimeError(f"the build of {case['name']} failed, see {log}")
    return os.path.join(obj, "bench")


def run(case, binary, plusargs, args):
    """One bench run; returns the log text and whether it passed."""
    label = "_".join(arg.lstrip("+").replace("=", "-") for arg in plusargs)
    log = os.path.join(args.work, case["name"], f"run_{label}.log")
    command = [binary, "+verilator+seed+1"] + plusargs + [f"+period_ns={args.period_ns}"]
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as handle:
        text = handle.read()
    passed = code == 0 and re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    return text, passed, code, log


def judge(case, binary, args):
    text, passed, code, log = run(case, binary, case["run"], args)
    failures = ASSERTION.findall(text)
    for path in failures:
        if any(re.search(pattern + r"$", path) for pattern in case["expect"]):
            line = next(line for line in text.splitlines() if path in line and "Assertion failed" in line)
            return "CAUGHT", line.strip()
    if passed:
        return "SURVIVED", "the run passed"
    if code is None:
        return "SURVIVED", f"the run timed out, see {log}"
    detail = failures[0] if failures else next(
        (line.strip() for line in text.splitlines() if "BENCH FAIL" in line), f"exit {code}")
    return "SURVIVED", f"the run failed without a new assertion: {detail} (see {log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "hand_mutants"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="the RTL folder to copy")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    parser.add_argument("--parallel", type=int, default=4, help="builds at a time, at most 8")
    parser.add_argument("--jobs", type=int, default=1, help="compile jobs of each build, at most 4")
    parser.add_argument("--period-ns", default="0.8889")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one bench run")
    args = parser.parse_args()

    if not 1 <= args.parallel <= 8 or not 1 <= args.jobs <= 4 or args.parallel * args.jobs > 8:
        parser.error("use at most 8 builds at a time, 4 jobs a build and 8 jobs in all")
    start = time.time()
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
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
    # One unmutated copy for each bench, run as each of its mutants is.
    bases = []
    for case in mutants:
        bench = case.get("bench")
        base = next((base for base in bases if base.get("bench") is bench), None)
        if base is None:
            name = "unmutated" if bench is None else "unmutated_" + bench["top"]
            base = {"name": name, "edits": [], "runs": []}
            if bench is not None:
                base["bench"] = bench
            bases.append(base)
        if case["run"] not in base["runs"]:
            base["runs"].append(case["run"])

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        builds = {pool.submit(build, case, design, args, models): case for case in bases + mutants}
        for future in concurrent.futures.as_completed(builds):
            case = builds[future]
            try:
                binary = future.result()
            except (RuntimeError, OSError) as error:
                results[case["name"]] = ("ERROR", str(error))
                continue
            if any(case is base for base in bases):
                notes = []
                for plusargs in case["runs"]:
                    text, passed, code, log = run(case, binary, plusargs, args)
                    if not passed:
                        notes.append(f"{' '.join(plusargs)} failed (exit {code}, see {log})")
                results[case["name"]] = ("FAIL", "; ".join(notes)) if notes else (
                    "PASS", "BENCH PASS in " + ", ".join(" ".join(plusargs) for plusargs in case["runs"]))
            else:
                results[case["name"]] = judge(case, binary, args)

    for base in bases:
        verdict, detail = results[base["name"]]
        print(f"{base['name']:36} {verdict}: {detail}")
    caught = 0
    for case in mutants:
        verdict, detail = results[case["name"]]
        caught += verdict == "CAUGHT"
        print(f"{case['name']:36} {verdict}: {detail}  [{case['about']}; {' '.join(case['run'])}]")
    print(f"{caught} of {len(mutants)} mutants caught, {time.time() - start:.0f} s")
    passed = all(results[base["name"]][0] == "PASS" for base in bases)
    return 0 if passed and caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the netlist and check what comes out of each."""

import argparse
import os
import random
import re
import sys

import figures
import netlist
from netlist import CheckError

NAME = "scan_flush"
INVERTING = ("INV", "CKINV")
BUFFERING = ("BUF", "HB", "CKBUF")


# CHAIN TRACE


def follow(start, loads, design):
    """Scan inputs and ports reached from a net through buffers and inverters, with the inverters passed on the way."""
    inversions_of = {start: 0}
    frontier = [start]
    scan_inputs, ports = [], []
    while frontier:
        net = frontier.pop()
        inversions = inversions_of[net]
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                ports.append((pin, inversions))
                continue
            master = design.instances[instance][0]
            if pin == "SI":
                scan_inputs.append((instance, inversions))
            elif master.startswith(INVERTING + BUFFERING) and pin == "A":
                output = design.pin_net(instance, "Y")
                step = 1 if master.startswith(INVERTING) else 0
                if output in inversions_of:
                    if inversions_of[output] != inversions + step:
                        raise CheckError(f"net {output} is reached through different numbers of inverters")
                    continue
                inversions_of[output] = inversions + step
                frontier.append(output)
    return scan_inputs, ports


def trace_chains(design, cells, count):
    _, loads = design.connectivity(cells)
    chains = []
    for index in range(count):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = design.net(scan_in)
        inverters = 0
        order = []
        seen = set()
        while True:
            scan_inputs, ports = follow(net, loads, design)
            outputs = [(port, step) for port, step in ports if port == scan_out]
            if len(scan_inputs) == 1 and not outputs:
                flop, step = scan_inputs[0]
                if flop in seen:
                    raise CheckError(f"chain {index} loops back to {flop}")
                seen.add(flop)
                order.append(flop)
                inverters += step
                net = design.pin_net(flop, "QN")
                if net is None:
                    raise CheckError(f"scan flop {flop} has no QN net")
            elif not scan_inputs and len(outputs) == 1:
                inverters += outputs[0][1]
                break
            elif not scan_inputs:
                where = order[-1] if order else scan_in
                raise CheckError(f"chain {index} ends after {where} without reaching {scan_out}")
            else:
                where = order[-1] if order else scan_in
                names = ", ".join(sorted(flop for flop, _ in scan_inputs)[:3])
                raise CheckError(f"chain {index} forks after {where} into {len(scan_inputs)} scan inputs ({names})"
                                 + (f" and {scan_out}" if outputs else ""))
        if not order:
            raise CheckError(f"chain {index} holds no flop")
        # Every SDFH drives its next stage from QN, so each flop inverts too.
        chains.append({"flops": order, "inverters": inverters, "parity": (len(order) + inverters) % 2})
    return chains


# SIMULATION


def write_pattern(path, cycles, chains, seed):
    """Random words, with each chain's first bits 1, 1, 0, 0, 1, 0 so that both values and both edges show."""
    generator = random.Random(seed)
    words = [generator.getrandbits(chains) for _ in range(cycles)]
    preamble = [1, 1, 0, 0, 1, 0]
    for n, bit in enumerate(preamble):
        words[n] = ((1 << chains) - 1) * bit
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{(chains + 3) // 4}x}\n")
    return words


def compare(lines, words, chains, cycles):
    """Mismatches per chain between the printed scan_out bits and the expected ones."""
    seen = {}
    for match in re.finditer(r"^SHIFT (\d+) ([01xXzZ]+)\s*$", lines, re.M):
        seen[int(match.group(1))] = match.group(2)
    missing = [n for n in range(1, cycles) if n not in seen]
    if missing:
        raise CheckError(f"the simulation printed no scan_out for {len(missing)} cycles, from cycle {missing[0]}")
    results = []
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        checked, wrong, first = 0, 0, None
        for n in range(length, cycles):
            bits = seen[n]
            if len(bits) != len(chains):
                raise CheckError(f"scan_out printed with {len(bits)} bits at cycle {n}")
            observed = bits[len(bits) - 1 - index]
            expected = str(((words[n - length] >> index) & 1) ^ chain["parity"])
            checked += 1
            if observed != expected:
                wrong += 1
                if first is None:
                    first = (n, observed, expected)
        results.append((checked, wrong, first))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final/witherite_psm.v")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--bench", default="tests/own/scan_shift_tb.sv")
    parser.add_argument("--models", nargs="*", default=["sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"])
    parser.add_argument("--simulator", default="tools/simulate.py")
    parser.add_argument("--work", default="build/own/scan_flush")
    parser.add_argument("--figures", default="build/own/scan_flush.json")
    parser.add_argument("--extra-cycles", type=int, default=160, help="bits checked at each chain's output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    def body():
        for path in [args.netlist, args.bench, args.simulator] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        design = netlist.Netlist(args.netlist)
        cells = netlist.read_lefs(netlist.CELL_LEFS + netlist.MACRO_LEFS)
        chains = trace_chains(design, cells, args.chains)
        if f"scan_in[{args.chains}]" in design.port_bits("scan_in"):
            raise CheckError(f"the netlist has more than {args.chains} scan inputs")

        scan_flops = {name for name, (master, _) in design.instances.items() if master.startswith("SDF")}
        on_chain = {flop for chain in chains for flop in chain["flops"]}
        off_chain = sorted(scan_flops - on_chain)
        plain_flops = sorted(name for name, (master, _) in design.instances.items()
                             if master.startswith(("DFF", "DHL", "DLL")))

        os.makedirs(args.work, exist_ok=True)
        lengths = [len(chain["flops"]) for chain in chains]
        cycles = max(lengths) + args.extra_cycles
        pattern = os.path.abspath(os.path.join(args.work, "pattern.hex"))
        words = write_pattern(pattern, cycles, args.chains, args.seed)
        files = os.path.join(args.work, "files.f")
        models = netlist.kit_cell_models(os.path.join(args.work, "cells"))
        with open(files, "w") as handle:
            for path in [args.bench, args.netlist] + args.models:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(f"-v {os.path.abspath(models)}\n")

        # The macros see unknown inputs in shift, which their models assert on,
        # so assertions are left out of this run.
        log = os.path.join(args.work, "simulation.log")
        code, text, seconds = figures.run(
            [sys.executable, args.simulator, "--top", "scan_shift_tb", "--files", files, "--no-assertions",
             f"+pattern={pattern}", f"+cycles={cycles}"], log, args.timeout)
        if code != 0 or "SHIFT DONE" not in text:
            raise CheckError(f"the shift simulation ended with exit {code} before SHIFT DONE (log {log})")
        results = compare(text, words, chains, cycles)

        failed_chains = [index for index, (_, wrong, _) in enumerate(results) if wrong]
        checked = sum(result[0] for result in results)
        wrong = sum(result[1] for result in results)
        passed = not failed_chains and not off_chain
        chain_figures = []
        for index, (chain, (count, mismatches, first)) in enumerate(zip(chains, results)):
            record = {"chain": index, "flops": len(chain["flops"]), "inverters": chain["inverters"],
                      "inversion_parity": chain["parity"],
                      "first_flop": chain["flops"][0], "last_flop": chain["flops"][-1],
                      "bits_checked": count, "mismatches": mismatches}
            if first:
                record["first_mismatch"] = {"cycle": first[0], "seen": first[1], "expected": first[2]}
            chain_figures.append(record)
        notes = []
        for index in failed_chains:
            cycle, seen, expected = results[index][2]
            notes.append(f"chain {index}: {results[index][1]} of {results[index][0]} bits wrong, "
                         f"first at cycle {cycle} ({seen} for {expected})")
        if off_chain:
            notes.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
        if plain_flops:
            notes.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
        figures.write_figures(args.figures, NAME, passed, {
            "netlist": args.netlist, "chains": len(chains), "scan_flops": len(scan_flops),
            "scan_flops_off_chain": len(off_chain), "flops_without_scan": len(plain_flops),
            "shortest_chain": min(lengths), "longest_chain": max(lengths), "cycles": cycles,
            "bits_checked": checked, "mismatches": wrong, "simulation_s": round(seconds, 1),
            "per_chain": chain_figures}, notes)
        for note in notes:
            print(f"  {note}")
        summary = (f"{len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} long, "
                   f"{checked - wrong} of {checked} shifted bits as expected")
        if off_chain:
            summary += f", {len(off_chain)} scan flops on no chain"
        return figures.verdict(NAME, passed, summary)

    return figures.main_guard(NAME, args.figures, body)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the testbench cases with their expected symbols.

Writes, under tests/cases/<name>/ of the output root, for every case below:
  payload.hex  one 128-bit payload word a line, bit 0 the least significant
  symbols.hex  one 256-bit symbol word a line, lane 0 in the least significant byte
  meta.hex     rate, number of payload words, number of symbol words
Each case runs with the tables in tests/cases/tables/rate<R>/ and
tests/cases/tables/level.hex, which model/gen_tables.py writes first.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hexfile import read_tables, write_hex  # noqa: E402
from prng import SplitMix64  # noqa: E402
import gen_tables  # noqa: E402
import wpsm_model as model  # noqa: E402

SEED = 0x5750534D_43415345
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join("tests", "cases")
ONES = (1 << model.PAYLOAD_BITS) - 1

# name: (rate, whole frames, extra words of a partial frame, payload kind)
CASES = {
    "rate0": (0, 4, 0, "random"),
    "rate1": (1, 4, 0, "random"),
    "rate2": (2, 4, 0, "random"),
    "rate3": (3, 4, 0, "random"),
    "long_rate0": (0, 40, 0, "random"),
    "zeros_rate3": (3, 2, 0, "zeros"),
    "ones_rate3": (3, 2, 0, "ones"),
    "partial_rate1": (1, 2, 17, "random"),
}


def payload(rng, count, kind):
    if kind == "zeros":
        return [0] * count
    if kind == "ones":
        return [ONES] * count
    return [rng.bits(model.PAYLOAD_BITS) for _ in range(count)]


def generate(root=REPO, report=None):
    rng = SplitMix64(SEED)
    for name, (rate, whole, extra, kind) in CASES.items():
        level1, srams, level = read_tables(os.path.join(root, gen_tables.TABLE_DIR), rate)
        words = payload(rng, whole * model.frame_words(rate) + extra, kind)
        symbols = model.encode(rate, level1, srams, level, words)
        if len(symbols) != 64 * whole:
            raise ValueError("%s: %d symbol words, expected %d" % (name, len(symbols), 64 * whole))
        folder = os.path.join(root, CASE_DIR, name)
        write_hex(os.path.join(folder, "payload.hex"), words, 32, "gen_cases.py")
        write_hex(os.path.join(folder, "symbols.hex"), symbols, 64, "gen_cases.py")
        write_hex(os.path.join(folder, "meta.hex"), [rate, len(words), len(symbols)],
                  8, "gen_cases.py")
        if report:
            report("%-14s rate %d  %4d payload words  %4d symbol words"
                   % (name, rate, len(words), len(symbols)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=REPO, help="output root")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    generate(args.out, None if args.quiet else print)


if __name__ == "__main__":
    main()

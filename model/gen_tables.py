#!/usr/bin/env python3
"""Build the matcher tables and the level table, prove them and write them.

Writes, under tests/cases/tables/ of the output root:
  rate<R>/l1.hex    256 lines, level-1 entry e of matcher j at line 64j + e
  rate<R>/sram.hex  1024 lines, SRAM word w of matcher j at line 256j + w
  level.hex         8 lines, LEVEL[{sign, label}]

Every SRAM word splits into two groups of four fields. One group is filled
from the high nibble of the word address and the other from the low nibble.
Each field maps the 16 nibble values to 16 distinct non-palindromic 4-label
sequences, and no sequence or reversal occurs twice within a group. So one
half of a lookup gives back its field, its reverse bit and its nibble, and a
level-1 table whose used entries are distinct, with sel_a and sel_b in
different groups, makes the lookup injective. The 64 reversal pairs of least
energy are spread over the four fields of a group by rank, and the level-1
table of each rate takes the entries of least energy. The SRAM content is the
same at every rate, so a rate change reloads only the level-1 tables.
Injectivity is proved by enumerating all 2^b chunks of every matcher.

The level table gives sign 0 a positive level: LEVEL[{sign, label}] is
(2 label + 1) 16, negated when the sign is 1, as a two's-complement byte.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from hexfile import write_hex  # noqa: E402
from prng import SplitMix64  # noqa: E402
import wpsm_model as model  # noqa: E402

SEED = 0x5750534D_5441424C
RATES = (0, 1, 2, 3)
FIELDS_PER_GROUP = 4
PAIRS_PER_FIELD = 16
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_DIR = os.path.join("tests", "cases", "tables")


# LABEL SEQUENCES

def pack(labels):
    return sum(label << (2 * n) for n, label in enumerate(labels))


def unpack(value):
    return [(value >> (2 * n)) & 3 for n in range(4)]


def reverse(value):
    return pack(unpack(value)[::-1])


def energy(labels):
    return sum((2 * label + 1) ** 2 for label in labels)


def reversal_pairs():
    """Non-palindromic 4-label sequences, one of each reversal pair, by energy."""
    pairs = sorted({min(value, reverse(value)) for value in range(256)
                    if value != reverse(value)})
    return sorted(pairs, key=lambda value: (energy(unpack(value)), value))


# TABLES

def sram_content(rng):
    """One matcher's SRAM words and the energy rank of each field.

    Fields 0 to 3 take the high nibble and fields 4 to 7 the low nibble.
    """
    pairs = reversal_pairs()
    rank = {}
    for group in (0, 1):
        order = rng.shuffle(list(range(FIELDS_PER_GROUP)))
        for index, field in enumerate(order):
            rank[FIELDS_PER_GROUP * group + field] = index
    codes = {}
    for field in range(8):
        chosen = pairs[PAIRS_PER_FIELD * rank[field]:PAIRS_PER_FIELD * (rank[field] + 1)]
        chosen = [reverse(value) if rng.below(2) else value for value in chosen]
        codes[field] = rng.shuffle(chosen)
    words = []
    for address in range(256):
        word = 0
        for field in range(8):
            nibble = address >> 4 if field < FIELDS_PER_GROUP else address & 15
            word |= codes[field][nibble] << (8 * field)
        words.append(word)
    return words, rank


def field_energy(words, field):
    values = {(word >> (8 * field)) & 0xFF for word in words}
    return sum(energy(unpack(value)) for value in values) / len(values)


def level1_table(rng, b, words, rank, swap):
    """64 entries, those of prefixes below 2^(b-8) the ones of least energy.

    With swap set, sel_a takes the low-nibble group and sel_b the high one.
    """
    first = range(4, 8) if swap else range(0, 4)
    second = range(0, 4) if swap else range(4, 8)
    entries = []
    for sel_a in first:
        for sel_b in second:
            cost = field_energy(words, sel_a) + field_energy(words, sel_b)
            for rev_a in (0, 1):
                for rev_b in (0, 1):
                    entries.append((cost, rank[sel_a] + rank[sel_b], sel_a, rev_a, sel_b, rev_b))
    entries.sort()
    used = 1 << (b - 8)
    coded = [model.make_entry(*entry[2:]) for entry in entries]
    return rng.shuffle(coded[:used]) + rng.shuffle(coded[used:])


def level_table():
    table = []
    for index in range(8):
        sign, label = index >> 2, index & 3
        level = (2 * label + 1) * 16
        table.append((-level if sign else level) & 0xFF)
    return table


def build_tables(seed=SEED):
    """{rate: (level1 tables, srams)} and the level table."""
    rng = SplitMix64(seed)
    contents = [sram_content(rng) for _ in range(model.MATCHERS)]
    tables = {}
    for rate in RATES:
        b = model.chunk_bits(rate)
        level1 = [level1_table(rng, b, contents[j][0], contents[j][1], swap=j % 2 == 1)
                  for j in range(model.MATCHERS)]
        tables[rate] = (level1, [words for words, _ in contents])
    return tables, level_table()


# CHECKS

def entry_errors(level1):
    """Entries that select one field twice."""
    errors = []
    for e, entry in enumerate(level1):
        sel_a, _, sel_b, _ = model.split_entry(entry)
        if sel_a == sel_b or not 0 <= entry < 256:
            errors.append(e)
    return errors


def collisions(rate, level1, sram):
    """Pairs of chunks of the rate that give the same label bits."""
    seen = {}
    found = []
    for chunk in range(1 << model.chunk_bits(rate)):
        labels = model.lookup(chunk, level1, sram)
        if labels in seen:
            found.append((seen[labels], chunk))
        else:
            seen[labels] = chunk
    return found


def check_matcher(rate, level1, sram):
    """Raise ValueError if the matcher's tables are malformed or not injective."""
    if len(level1) != 64 or len(sram) != 256:
        raise ValueError("a matcher has 64 level-1 entries and 256 SRAM words")
    if entry_errors(level1):
        raise ValueError("entries select one field twice: %s" % entry_errors(level1))
    found = collisions(rate, level1, sram)
    if found:
        raise ValueError("rate %d: %d chunk collisions, first %s"
                         % (rate, len(found), found[0]))


def check_tables(tables):
    for rate, (level1, srams) in tables.items():
        for j in range(model.MATCHERS):
            try:
                check_matcher(rate, level1[j], srams[j])
            except ValueError as error:
                raise ValueError("matcher %d: %s" % (j, error)) from None


# SHAPING FIGURES

def label_counts(rate, level1, srams):
    counts = [0] * 4
    for j in range(model.MATCHERS):
        for chunk in range(1 << model.chunk_bits(rate)):
            labels = model.lookup(chunk, level1[j], srams[j])
            for i in range(8):
                counts[(labels >> (2 * i)) & 3] += 1
    return counts


def shaping(rate, level1, srams):
    """Label probabilities, mean energy and entropy per amplitude for uniform chunks."""
    counts = label_counts(rate, level1, srams)
    total = sum(counts)
    probabilities = [count / total for count in counts]
    mean_energy = sum(p * (2 * label + 1) ** 2 for label, p in enumerate(probabilities))
    entropy = -sum(p * math.log2(p) for p in probabilities if p > 0)
    return probabilities, mean_energy, entropy


# OUTPUT

def write_tables(root, tables, level):
    base = os.path.join(root, TABLE_DIR)
    for rate, (level1, srams) in tables.items():
        folder = os.path.join(base, "rate%d" % rate)
        write_hex(os.path.join(folder, "l1.hex"),
                  [entry for table in level1 for entry in table], 2, "gen_tables.py")
        write_hex(os.path.join(folder, "sram.hex"),
                  [word for words in srams for word in words], 16, "gen_tables.py")
    write_hex(os.path.join(base, "level.hex"), level, 2, "gen_tables.py")


def generate(root=REPO, report=None):
    tables, level = build_tables()
    check_tables(tables)
    write_tables(root, tables, level)
    if report:
        report("rate  b   P(0)   P(1)   P(2)   P(3)   E[a^2]  H(L)  b/8")
        for rate, (level1, srams) in tables.items():
            probabilities, mean_energy, entropy = shaping(rate, level1, srams)
            report("%d    %2d  %s  %6.3f  %.3f  %.3f"
                   % (rate, model.chunk_bits(rate),
                      " ".join("%.3f" % p for p in probabilities),
                      mean_energy, entropy, model.chunk_bits(rate) / 8))
        report("uniform 64QAM: E[a^2] = 21.000, H(L) = 2.000")
    return tables, level


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=REPO, help="output root")
    parser.add_argument("--quiet", action="store_true", help="no shaping report")
    args = parser.parse_args()
    generate(args.out, None if args.quiet else print)


if __name__ == "__main__":
    main()

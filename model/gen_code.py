#!/usr/bin/env python3
"""Choose the LDPC base matrix and write it out.

Writes rtl/wpsm_code_pkg.sv (the systematic shifts for the RTL) and
doc/ldpc_matrix.rst (the base-matrix table of the specification) under the
output root, which is the repository by default.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from prng import SplitMix64  # noqa: E402

Z = 256
ROWS = 4
SYS_COLUMNS = 20
COLUMNS = 24
MIN_SHIFT_DISTANCE = 4
SEED = 0x5750534D_4C445043

# Dual-diagonal parity part, column: {row: shift}
PARITY_SHIFTS = {
    20: {0: 1, 2: 0, 3: 1},
    21: {0: 0, 1: 0},
    22: {1: 0, 2: 0},
    23: {2: 0, 3: 0},
}

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join("rtl", "wpsm_code_pkg.sv")
TABLE_PATH = os.path.join("doc", "ldpc_matrix.rst")


# CHECKS

def cyclic_distance(a, b):
    d = (a - b) % Z
    return min(d, Z - d)


def four_cycles(matrix):
    """Every (r1, r2, c1, c2) with r1 < r2 and c1 < c2 that closes a 4-cycle."""
    found = []
    columns = len(matrix[0])
    for r1 in range(ROWS):
        for r2 in range(r1 + 1, ROWS):
            for c1 in range(columns):
                for c2 in range(c1 + 1, columns):
                    shifts = (matrix[r1][c1], matrix[r1][c2],
                              matrix[r2][c2], matrix[r2][c1])
                    if min(shifts) < 0:
                        continue
                    if (shifts[0] - shifts[1] + shifts[2] - shifts[3]) % Z == 0:
                        found.append((r1, r2, c1, c2))
    return found


def close_shifts(matrix, minimum=MIN_SHIFT_DISTANCE):
    """Every (r, c1, c2) whose systematic shifts are closer than minimum."""
    found = []
    for r in range(ROWS):
        for c1 in range(SYS_COLUMNS):
            for c2 in range(c1 + 1, SYS_COLUMNS):
                a, b = matrix[r][c1], matrix[r][c2]
                if a >= 0 and b >= 0 and cyclic_distance(a, b) < minimum:
                    found.append((r, c1, c2))
    return found


def bad_weights(matrix):
    """Every systematic column whose weight is not 3 or 4."""
    return [c for c in range(SYS_COLUMNS)
            if sum(matrix[r][c] >= 0 for r in range(ROWS)) not in (3, 4)]


def bad_parity_part(matrix):
    """Every parity column that differs from the fixed dual-diagonal part."""
    found = []
    for c, shifts in PARITY_SHIFTS.items():
        column = [matrix[r][c] for r in range(ROWS)]
        if column != [shifts.get(r, -1) for r in range(ROWS)]:
            found.append(c)
    return found


def check_base_matrix(matrix):
    """Raise ValueError naming every rule that the matrix breaks."""
    if len(matrix) != ROWS or any(len(row) != COLUMNS for row in matrix):
        raise ValueError("base matrix is not %d x %d" % (ROWS, COLUMNS))
    for row in matrix:
        for shift in row:
            if not -1 <= shift < Z:
                raise ValueError("shift %d out of range" % shift)
    errors = []
    if bad_weights(matrix):
        errors.append("column weight not 3 or 4: %s" % bad_weights(matrix))
    if bad_parity_part(matrix):
        errors.append("parity columns differ: %s" % bad_parity_part(matrix))
    if four_cycles(matrix):
        errors.append("4-cycles (r1, r2, c1, c2): %s" % four_cycles(matrix))
    if close_shifts(matrix):
        errors.append("row shifts closer than %d (r, c1, c2): %s"
                      % (MIN_SHIFT_DISTANCE, close_shifts(matrix)))
    if errors:
        raise ValueError("; ".join(errors))


# SEARCH

def empty_matrix():
    matrix = [[-1] * COLUMNS for _ in range(ROWS)]
    for c, shifts in PARITY_SHIFTS.items():
        for r, shift in shifts.items():
            matrix[r][c] = shift
    return matrix


def column_fits(matrix, c):
    for r1 in range(ROWS):
        if matrix[r1][c] < 0:
            continue
        for other in range(SYS_COLUMNS):
            if other != c and matrix[r1][other] >= 0 and \
                    cyclic_distance(matrix[r1][c], matrix[r1][other]) < MIN_SHIFT_DISTANCE:
                return False
        for r2 in range(r1 + 1, ROWS):
            if matrix[r2][c] < 0:
                continue
            for other in range(COLUMNS):
                if other == c or matrix[r1][other] < 0 or matrix[r2][other] < 0:
                    continue
                if (matrix[r1][c] - matrix[r1][other] + matrix[r2][other]
                        - matrix[r2][c]) % Z == 0:
                    return False
    return True


def search(seed=SEED):
    rng = SplitMix64(seed)
    matrix = empty_matrix()
    for c in range(SYS_COLUMNS):
        while True:
            weight = 3 + rng.below(2)
            empty_row = rng.below(ROWS) if weight == 3 else -1
            for r in range(ROWS):
                matrix[r][c] = -1 if r == empty_row else rng.below(Z)
            if column_fits(matrix, c):
                break
    return matrix


_CACHE = {}


def base_matrix():
    """The fixed 4 x 24 base matrix, -1 for a zero block."""
    if "matrix" not in _CACHE:
        matrix = search()
        check_base_matrix(matrix)
        _CACHE["matrix"] = matrix
    return [row[:] for row in _CACHE["matrix"]]


# OUTPUT

def package_text(matrix):
    rows = []
    for r in range(ROWS):
        cells = ", ".join("%3d" % shift for shift in matrix[r][:SYS_COLUMNS])
        rows.append("    '{%s}" % cells)
    return ("// Generated by model/gen_code.py; edit the generator, not this file.\n"
            "package wpsm_code_pkg;\n"
            "\n"
            "  // Systematic block shifts, -1 for a zero block\n"
            "  localparam int SHIFT [0:3][0:19] = '{\n"
            + ",\n".join(rows) + "\n"
            "  };\n"
            "\n"
            "endpackage\n")


def table_text(matrix):
    width = 4
    border = " ".join(["=" * width] * (COLUMNS + 1))

    def line(cells):
        return " ".join(cell.ljust(width) for cell in cells).rstrip()

    lines = [
        "The base matrix below is generated by ``model/gen_code.py`` from a "
        "fixed seed, which writes the same systematic shifts to "
        "``rtl/wpsm_code_pkg.sv``.",
        "An entry is the shift s of the block ``P^s``, and ``-`` marks a zero "
        "block.",
        "",
        border,
        line(["Row"] + [str(c) for c in range(COLUMNS)]),
        border,
    ]
    for r in range(ROWS):
        lines.append(line([str(r)] + ["\\-" if shift < 0 else str(shift)
                                      for shift in matrix[r]]))
    lines.append(border)
    return "\n".join(lines) + "\n"


def write(root, relative, text):
    path = os.path.join(root, relative)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="\n") as handle:
        handle.write(text)


def generate(root=REPO):
    matrix = base_matrix()
    write(root, PACKAGE_PATH, package_text(matrix))
    write(root, TABLE_PATH, table_text(matrix))
    return matrix


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=REPO, help="output root")
    args = parser.parse_args()
    matrix = generate(args.out)
    for row in matrix:
        print(" ".join("%3s" % ("-" if s < 0 else s) for s in row))


if __name__ == "__main__":
    main()

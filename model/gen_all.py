#!/usr/bin/env python3
"""Run every generator, or check that the committed outputs are up to date.

Without options, writes rtl/wpsm_code_pkg.sv, doc/ldpc_matrix.rst and
tests/cases/ in the repository. With --check, generates them into a temporary
folder instead and exits with 1 if any file differs from the one in the
repository, or if a file is missing or left over on either side.
"""

import argparse
import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import gen_code  # noqa: E402
import gen_tables  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SINGLE_FILES = (gen_code.PACKAGE_PATH, gen_code.TABLE_PATH)


def generate(root, report=None):
    gen_code.generate(root)
    gen_tables.generate(root, report)
    gen_cases.generate(root, report)


def tree_files(root, relative):
    found = set()
    top = os.path.join(root, relative)
    for folder, _, names in os.walk(top):
        for name in names:
            found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def differences(fresh, committed):
    """Relative paths that differ between a fresh generation and the repository."""
    problems = []
    fresh_files = set(SINGLE_FILES) | tree_files(fresh, gen_cases.CASE_DIR)
    committed_files = set(SINGLE_FILES) | tree_files(committed, gen_cases.CASE_DIR)
    for path in sorted(fresh_files | committed_files):
        if path not in committed_files or not os.path.isfile(os.path.join(committed, path)):
            problems.append("missing: " + path)
        elif path not in fresh_files:
            problems.append("not generated: " + path)
        elif not filecmp.cmp(os.path.join(fresh, path), os.path.join(committed, path),
                             shallow=False):
            problems.append("differs: " + path)
    return problems


def check(committed=REPO):
    with tempfile.TemporaryDirectory(prefix="wpsm_gen_") as fresh:
        generate(fresh)
        return differences(fresh, committed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare a fresh generation with the repository")
    parser.add_argument("--root", default=REPO, help="repository root")
    args = parser.parse_args()
    if not args.check:
        generate(args.root, print)
        return 0
    problems = check(args.root)
    for problem in problems:
        print(problem)
    if problems:
        print("generated files are out of date: run python3 model/gen_all.py")
        return 1
    print("generated files are up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())

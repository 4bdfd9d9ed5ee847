#!/usr/bin/env python3
"""Say whether a final DEF is byte for byte the one of an earlier release, known by its SHA-256."""

import argparse
import hashlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--reference-sha256", required=True)
    parser.add_argument("--reference-name", default="the reference")
    args = parser.parse_args()
    try:
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL  same_def could not run: {error}")
        return 1
    if digest == args.reference_sha256:
        print(f"PASS  {args.def_file} equals {args.reference_name} final DEF (sha256 {digest[:16]}...)")
        return 0
    print(f"FAIL  {args.def_file} differs from {args.reference_name} final DEF "
          f"(sha256 {digest[:16]}..., not {args.reference_sha256[:16]}...)")
    return 1


if __name__ == "__main__":
    sys.exit(main())

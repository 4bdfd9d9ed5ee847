#!/usr/bin/env python3
"""Four-state simulation of a file list, as the project's own checks call it."""

import argparse
import os
import subprocess
import sys

SIMULATOR = os.environ.get("SIM_EXE", "poppy")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", action="append", required=True, help="root module, once for each")
    parser.add_argument("--files", required=True, help="file list: sources, and -v FILE for cell libraries")
    parser.add_argument("--random-start", type=int, metavar="SEED",
                        help="start every cell's state at random instead of unknown")
    parser.add_argument("--no-assertions", action="store_true", help="drop assertions and their failures")
    parser.add_argument("--activity", metavar="SAIF", help="write switching activity")
    parser.add_argument("--activity-scope", default="", help="instance path, dots between levels")
    parser.add_argument("--activity-from-ns", type=float, default=0.0)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()

    command = [SIMULATOR, "sim", "-nospecify", "--threads", str(args.threads), "-f", args.files]
    for top in args.top:
        command += ["--top", top]
    if args.random_start is not None:
        command += ["-initreg", f"random:{args.random_start}"]
    if args.no_assertions:
        command.append("--no-assert")
    if args.activity:
        command += ["--activity", args.activity, "--activity-from", str(round(args.activity_from_ns * 1000))]
        if args.activity_scope:
            command += ["--activity-scope", args.activity_scope]
    command += args.plusargs
    return subprocess.run(command).returncode


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run one flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, values):
    total = hashlib.sha256()
    for path in paths:
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
        elif os.path.exists(path):
            files = [path]
        else:
            sys.exit(f"stage input {path} is missing")
        for name in files:
            total.update(name.encode())
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    for value in values:
        total.update(value.encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True, help="folder of the stamp files")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[], help="settings that count as inputs")
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("the stage's command follows --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    # Under make -n the stage's command only prints, so no stamp may be written.
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-") and "n" in flags[0]:
        print(f"{args.name}: make -n, not run and not stamped")
        return 0

    os.makedirs(args.stamps, exist_ok=True)
    stamp = os.path.join(args.stamps, args.name + ".sha256")
    wanted = digest(args.inputs, args.values)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print(f"{args.name}: inputs unchanged, not run again")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running", flush=True)
    start = time.time()
    result = subprocess.run(command)
    seconds = time.time() - start
    with open(os.path.join(args.stamps, "times.csv"), "a") as times:
        times.write(f"{args.name},{seconds:.0f},{result.returncode}\n")
    if result.returncode != 0:
        print(f"{args.name}: failed (exit {result.returncode}) after {seconds:.0f} s")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: finished without {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

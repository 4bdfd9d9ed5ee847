#!/usr/bin/env python3
"""Copy a flat Verilog netlist with one output port turned into a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.source}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"{args.source}: no port {args.port}")
    ports.remove(args.port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(args.port), re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"{args.source}: found {count} declarations of output {args.port}")
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

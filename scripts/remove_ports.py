#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which the named ports are internal wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    text = open(args.netlist).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: no port {port}")
    kept = [name for name in ports if name not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.port:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds the routed design's figures to zero faults; slack is judged by the sign-off slack check."""
import argparse
import re
import sys

FAULTS = ["router_violations", "unconstrained_endpoints", "illegal_macros", "unconnected_supply_pins", "unrouted_nets",
          "extraction_faults"]
SLACKS = {"setup_wns_ns": "setup", "hold_wns_ns": "hold"}


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        figures[fields[0]] = fields[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failed = 0
    for report in args.reports:
        mode = re.search(r"_(\w+)\.txt$", report)
        mode = mode.group(1) if mode else "func"
        figures = read_figures(report)
        for key in FAULTS + list(SLACKS):
            if key not in figures:
                print(f"FAIL {mode} {key}: missing from {report}")
                failed += 1
        for key in FAULTS:
            if key in figures and int(figures[key]) != 0:
                print(f"FAIL {mode} {key} {figures[key]}")
                failed += 1
        for key, check in SLACKS.items():
            if key in figures:
                print(f"info {mode} {check} slack {float(figures[key]):.3f} ns in the flow's own timing")
    print("ROUTED CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

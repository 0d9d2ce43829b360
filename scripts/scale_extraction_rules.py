#!/usr/bin/env python3
"""Writes a copy of extraction rules with every capacitance scaled, for an RC corner."""
import argparse
import re
import sys

CAPACITANCE_TABLES = re.compile(r"Metal \d+ (OVER|UNDER|DIAGUNDER)\b")
RESISTANCE_TABLES = re.compile(r"Metal \d+ RESOVER\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("out")
    parser.add_argument("--capacitance", type=float, required=True, help="factor on coupling and fringe capacitance")
    args = parser.parse_args()

    scaled = 0
    in_capacitance = False
    lines = []
    for number, line in enumerate(open(args.rules), 1):
        if CAPACITANCE_TABLES.match(line):
            in_capacitance = True
        elif RESISTANCE_TABLES.match(line):
            in_capacitance = False
        fields = line.split()
        if in_capacitance and fields and re.fullmatch(r"[-+.\deE]+", fields[0]):
            # distance, coupling, fringe, resistance
            if len(fields) != 4:
                sys.exit(f"{args.rules}:{number}: unparsed table row: {line.rstrip()}")
            coupling, fringe = (float(value) * args.capacitance for value in fields[1:3])
            line = f"{fields[0]} {coupling:.6g} {fringe:.6g} {fields[3]}\n"
            scaled += 1
        lines.append(line)
    if scaled == 0:
        sys.exit(f"{args.rules}: no capacitance table found")

    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"{scaled} rows scaled by {args.capacitance}")


if __name__ == "__main__":
    main()

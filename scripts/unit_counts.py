#!/usr/bin/env python3
"""Counts the cells of a flat netlist by unit, the first level of its instance names."""

import re
import sys
from collections import Counter

cells, registers = Counter(), Counter()
instance = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$]+)\s*\(")
for line in open(sys.argv[1]):
    match = instance.match(line)
    if not match:
        continue
    master, name = match.groups()
    name = name.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "(top)"
    cells[unit] += 1
    if re.match(r"sg13g2_s?df", master):
        registers[unit] += 1

print(f"{'unit':<28} {'cells':>8} {'registers':>10}")
for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
    print(f"{unit:<28} {count:>8} {registers[unit]:>10}")
print(f"{'total':<28} {sum(cells.values()):>8} {sum(registers.values()):>10}")

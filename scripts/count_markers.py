#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by category; fails on any marker.

A report that can't be read, or that holds no category at all, fails too.
"""

import argparse
import sys
import xml.etree.ElementTree as ET
from collections import Counter

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
args = parser.parse_args()

try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"FAIL {args.report}: {error}")
categories = [c.findtext("name") for c in root.iter("category") if c.find("name") is not None]
if not categories:
    sys.exit(f"FAIL {args.report}: no rule categories, so no rule ran")
markers = Counter((item.findtext("category") or "").strip("'") for item in root.iter("item"))
for category, count in sorted(markers.items()):
    print(f"{category:24s} {count}")
total = sum(markers.values())
print(f"{len(categories)} rules, {total} markers")
if total:
    print("MARKERS FOUND")
    sys.exit(1)
print("NO MARKERS")

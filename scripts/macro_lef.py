#!/usr/bin/env python3
"""Copy of a macro's LEF in which every input pin has an antenna gate area.

The antenna check and repair of the layout see a net into a macro only through the gate area of
the macro's pin. A pin without one gets the given area, on the layer of its first port shape.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--gate-area", type=float, required=True, help="um2 for an input pin without one")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    out = []
    inputs = with_area = added = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if not match:
            out.append(line)
            index += 1
            continue

        # one pin, up to its END line
        name = match.group(1)
        end = index + 1
        while end < len(lines) and not re.match(r"\s*END\s+%s\s*$" % re.escape(name), lines[end]):
            end += 1
        if end == len(lines):
            sys.exit(f"{args.lef}: pin {name} has no END")
        pin = lines[index:end + 1]
        body = "\n".join(pin)
        if re.search(r"\bDIRECTION\s+INPUT\b", body):
            inputs += 1
            if "ANTENNAGATEAREA" in body:
                with_area += 1
            else:
                layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
                port = next((n for n, text in enumerate(pin) if re.match(r"\s*PORT\b", text)), None)
                if layer is None or port is None:
                    sys.exit(f"{args.lef}: input pin {name} has no port layer")
                pin[port:port] = ["    ANTENNAMODEL OXIDE1 ;",
                                  f"      ANTENNAGATEAREA {args.gate_area:g} LAYER {layer.group(1)} ;"]
                added += 1
        out.extend(pin)
        index = end + 1

    if inputs == 0:
        sys.exit(f"{args.lef}: no input pin")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"{args.lef}: {inputs} input pins, {with_area} with a gate area, {added} given {args.gate_area:g} um2")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes a copy of a GDS with one standard cell moved by a site, or with a shape on a layer of no kit."""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--shift-cell", metavar="PATTERN", help="cell name pattern of the instance to move")
    parser.add_argument("--site", type=float, default=0.48, help="site width in um")
    parser.add_argument("--add-layer", metavar="LAYER/DATATYPE", help="add one box on this layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    if args.shift_cell:
        for instance in top.each_inst():
            name = instance.cell.name
            if instance.size() == 1 and fnmatch.fnmatch(name, args.shift_cell):
                before = instance.dcplx_trans
                instance.dcplx_trans = db.DCplxTrans(args.site, 0) * before
                print(f"moved {name} at {before.disp} by {args.site} um in x")
                break
        else:
            sys.exit(f"no instance of {args.shift_cell} in {args.gds}")

    if args.add_layer:
        layer, datatype = (int(field) for field in args.add_layer.split("/"))
        box = top.dbbox()
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(box.left, box.bottom, box.left + 1, box.bottom + 1))
        print(f"added a 1 um box on {layer}/{datatype}")

    layout.write(args.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compares two GDS files on every layer of the kit outside its wiring stack."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")


def read_layer_table(path):
    """Named layers of the kit's layer properties, in the order of the file: (name, layer, datatype)."""
    layers = []
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            layers.append((name.strip(), int(match.group(1)), int(match.group(2))))
    if not layers:
        raise ValueError(f"no named layers in {path}")
    return layers


def read_wiring_numbers(path):
    """GDS layer numbers that the kit's stream map gives to the router's metal and via layers."""
    numbers = set()
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or line.startswith("#"):
            continue
        if re.fullmatch(r"(Top)?(Metal|Via)\d", fields[0]):
            numbers.add(int(fields[2]))
    if not numbers:
        raise ValueError(f"no metal or via layers in {path}")
    return numbers


def classify(layers, wiring):
    """Splits the kit's layers into the front end (ahead of Metal1 in the table), other layers and the wiring."""
    names = [name for name, _, _ in layers]
    if "Metal1.drawing" not in names:
        raise ValueError("the layer table has no Metal1.drawing")
    front_end = {name.split(".")[0] for name in names[:names.index("Metal1.drawing")]}
    groups = {}
    for name, layer, datatype in layers:
        if layer in wiring:
            group = "wiring"
        elif name.split(".")[0] in front_end:
            group = "front end"
        else:
            group = "other"
        groups.setdefault((layer, datatype), (name, group))
    return groups


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_shape_counts(layout, top):
    """Shapes of each layer as placed in the flattened top, from the count of each cell's placements."""
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        total = sum(layout.cell(index).shapes(layer).size() * count for index, count in placements.items())
        counts[(info.layer, info.datatype)] = total
    return counts


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.polygons = 0
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.polygons += obj.count()
        self.area += obj.area()


def xor_layers(pairs, base, respin, tile_um, threads):
    """XOR of each (layer, datatype) over both flattened tops, tile by tile."""
    # Shapes are read through the hierarchy as flat geometry, so a cell that the respin's stream-out
    # names or groups differently is no difference.
    base_layout, base_top = base
    respin_layout, respin_top = respin
    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    differences = {}
    for number, (layer, datatype) in enumerate(pairs):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", base_top.begin_shapes_rec(base_layout.layer(info)))
        processor.input(f"b{number}", respin_top.begin_shapes_rec(respin_layout.layer(info)))
        differences[(layer, datatype)] = Difference()
        processor.output(f"x{number}", differences[(layer, datatype)])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("front-end XOR")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--layers", default=os.path.join(KIT_TECH, "sg13g2.lyp"), help="the kit's layer properties")
    parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"), help="the kit's stream map")
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def finish(status):
        if args.report:
            with open(args.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    start = time.time()
    try:
        groups = classify(read_layer_table(args.layers), read_wiring_numbers(args.map))
        base = read_top(args.base)
        respin = read_top(args.respin)
    except Exception as error:
        say(f"ERROR: {error}")
        say("XOR FAIL: an input could not be read")
        return finish(2)

    say(f"base    {args.base} (top {base[1].name})")
    say(f"respin  {args.respin} (top {respin[1].name})")
    titles = {
        "front end": "front end through Cont, compared",
        "other": "markers and other devices, compared",
        "wiring": "wiring from Metal1 up, not compared",
    }
    for group, title in titles.items():
        names = sorted({name.split(".")[0] for name, kind in groups.values() if kind == group})
        say(f"kit layers, {title}: {' '.join(names)}")
    say()

    base_counts = flat_shape_counts(*base)
    respin_counts = flat_shape_counts(*respin)
    present = sorted(set(base_counts) | set(respin_counts))
    unknown = [pair for pair in present if pair not in groups]
    compared = [pair for pair in present if pair in groups and groups[pair][1] != "wiring"]
    differences = xor_layers(compared, base, respin, args.tile, args.threads)

    failed = 0
    say(f"{'layer':<22} {'gds':>7} {'base shapes':>12} {'respin shapes':>14} {'xor polygons':>13} {'xor area um2':>13}")
    for pair in present:
        name, group = groups.get(pair, ("unknown", "unknown"))
        gds = f"{pair[0]}/{pair[1]}"
        counts = f"{base_counts.get(pair, 0):>12} {respin_counts.get(pair, 0):>14}"
        if group == "unknown":
            say(f"{name:<22} {gds:>7} {counts} {'not in kit':>13}")
            failed += 1
        elif group == "wiring":
            say(f"{name:<22} {gds:>7} {counts} {'wiring':>13}")
        else:
            difference = differences[pair]
            area = difference.area * base[0].dbu ** 2
            say(f"{name:<22} {gds:>7} {counts} {difference.polygons:>13} {area:>13.4f}")
            failed += difference.polygons > 0
    say()
    say(f"compared {len(compared)} layers in {time.time() - start:.0f} s; texts are not compared")
    for pair in unknown:
        say(f"FAIL {pair[0]}/{pair[1]}: layer not defined by the kit")
    for pair in compared:
        if differences[pair].polygons:
            say(f"FAIL {groups[pair][0]} {pair[0]}/{pair[1]}: {differences[pair].polygons} XOR polygons")
    say(f"XOR {'FAIL' if failed else 'PASS'}: layers that differ or are unknown: {failed}")
    return finish(1 if failed else 0)


if __name__ == "__main__":
    sys.exit(main())

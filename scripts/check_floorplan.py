#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of fusion_engine."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
]

LINE = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HISTOGRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x16_c2_bm_bist"


def unit(name):
    return rf"(^|\.){name}(\.|$)"


def lane(name, number):
    """A lane's macro: u_histogram2, or u_histogram in the generate block g_lane[2]."""
    return rf"(^|\.){name}{number}(\.|$)|\[{number}\]\.(.*\.)?{name}(\.|$)"


# label, instance pattern, master and orientation (DEF: N is R0, FS is MX)
MACROS = [
    ("u_a_delay0", unit("u_a_delay0"), LINE, "N"), ("u_a_delay1", unit("u_a_delay1"), LINE, "N"),
    ("u_b_line0", unit("u_b_line0"), LINE, "N"), ("u_b_line1", unit("u_b_line1"), LINE, "N"),
    ("u_b_line2", unit("u_b_line2"), LINE, "FS"), ("u_b_line3", unit("u_b_line3"), LINE, "FS"),
] + [(f"u_histogram{n}", lane("u_histogram", n), HISTOGRAM, "N" if n % 2 == 0 else "FS") for n in range(4)] \
  + [(f"u_decision{n}", lane("u_decision", n), TABLE, "N" if n % 2 == 0 else "FS") for n in range(4)]

# pin sides by name pattern; the first match counts
SIDES = [
    (r"(a|b)_.*|pix_clk|pix_rst_n", "west"),
    (r"out_.*", "east"),
    (r"ahb_.*|fab_clk|fab_rst_n", "north"),
    (r"test_mode|scan_.*", "south"),
]

CHAINS = {"pix_clk": 15, "fab_clk": 1}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def clean(name):
    return name.replace("\\", "")


def read_lefs():
    sizes, outputs = {}, defaultdict(set)
    for path in LEFS:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"DEF has no {section} section")
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count, _, step, _ = (float(v) for v in row.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", item)
        if match:
            name, master, x, y, orientation = match.groups()
            components[clean(name)] = (master, float(x) / units, float(y) / units, orientation)
        else:
            name, master = item.split()[1:3]
            components[clean(name)] = (master, None, None, None)
    pins = {}
    for item in statements(text, "PINS"):
        name = clean(item.split()[1])
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        pins[name] = (float(match.group(1)) / units, float(match.group(2)) / units) if match else None
    nets = {}
    for item in statements(text, "NETS"):
        name = clean(item.split()[1])
        nets[name] = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, rows, components, pins, nets


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def netlist_area(path, sizes):
    area = 0.0
    cells = 0
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
            cells += 1
    return cells, area


# the outline frozen at RTL freeze (doc/plan.rst, "Frozen outline"): die and core in um
FROZEN_DIE = (0.0, 0.0, 2683.255, 1684.535)
FROZEN_CORE = (10.08, 11.34, 2673.12, 1670.76)


def check_outline(die, rows, settings, netlist, sizes):
    left = min(r[0] for r in rows)
    bottom = min(r[1] for r in rows)
    right = max(r[2] for r in rows)
    top = max(r[1] for r in rows) + sizes["sg13g2_inv_1"][1]
    width, height = right - left, top - bottom
    ratio = width / height
    message = f"core {width:.1f} x {height:.1f} um, {ratio:.3f}:1"
    (passed if abs(ratio - 1.6) <= 0.016 else fail)(f"{message} (target 1.6:1 within 1%)")
    die_text = f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um"
    if all(abs(a - b) < 0.005 for a, b in zip(die, FROZEN_DIE)):
        passed(f"{die_text}, the frozen outline")
    else:
        fail(f"{die_text} at {die}, not the frozen outline {FROZEN_DIE}")
    frozen = (" ".join(f"{v:.10g}" for v in FROZEN_DIE), " ".join(f"{v:.10g}" for v in FROZEN_CORE))
    flow = (" ".join(settings.get("DIE_AREA", "").split()), " ".join(settings.get("CORE_AREA", "").split()))
    if "CORE_UTILIZATION" in settings or flow != frozen:
        fail(f"flow sets DIE_AREA '{flow[0]}', CORE_AREA '{flow[1]}' and CORE_UTILIZATION "
             f"'{settings.get('CORE_UTILIZATION', '')}', not the frozen outline")
    if not (FROZEN_CORE[0] <= left and FROZEN_CORE[1] <= bottom and right <= FROZEN_CORE[2] and top <= FROZEN_CORE[3]):
        fail(f"rows ({left}, {bottom}) to ({right}, {top}) leave the frozen core {FROZEN_CORE}")
    cells, area = netlist_area(netlist, sizes)
    if cells == 0:
        fail(f"no cells of the kit found in {netlist}")
        return (left, bottom, right, top)
    utilization = 100.0 * area / (width * height)
    # the outline is fixed: the utilization that it gives this netlist is reported, and held only
    # to the point beyond which the placement density of the flow can't be met
    (passed if utilization <= 70.0 else fail)(
        f"starting utilization {utilization:.1f}% from {cells} synthesized cells in the frozen core "
        f"(66% at freeze; at most 70% for the placement density)")
    return (left, bottom, right, top)


def check_pins(die, pins):
    left, bottom, right, top = die
    wrong, missing = [], []
    for name, place in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        side = next((side for pattern, side in SIDES if re.fullmatch(pattern, name.split("[")[0])), None)
        if side is None:
            fail(f"pin {name} belongs to no interface")
            continue
        if place is None:
            missing.append(name)
            continue
        x, y = place
        actual = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
        if actual != side:
            wrong.append(f"{name} on {actual}, not {side}")
    if missing:
        fail(f"{len(missing)} pins unplaced, first {missing[0]}")
    if wrong:
        fail(f"{len(wrong)} pins on the wrong edge: {'; '.join(wrong[:5])}")
    if not missing and not wrong:
        passed(f"{len(pins) - 2} signal pins on their edges")


# with one line buffer a row, each pair faces one channel: R0 above, MX below
STACKED = {"u_a_delay1": "FS", "u_b_line1": "FS", "u_b_line2": "N"}


def check_macros(components, sizes, halo, core):
    lines = [x for name, (cell, x, *_) in components.items() if cell == LINE and x is not None]
    stacked = len(lines) == 6 and max(lines) - min(lines) < 1.0
    print(f"     {'one line buffer' if stacked else 'two line buffers'} a row in the west region")
    boxes = {}
    for ending, pattern, master, orientation in MACROS:
        if stacked:
            orientation = STACKED.get(ending, orientation)
        found = [name for name, (cell, *_) in components.items() if cell == master and re.search(pattern, name)]
        if len(found) != 1:
            fail(f"{ending}: {len(found)} instances of {master}")
            continue
        name = found[0]
        _, x, y, actual = components[name]
        if x is None:
            fail(f"{ending} is not placed")
            continue
        width, height = sizes[master]
        if actual in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[ending] = (x, y, x + width, y + height)
        if actual != orientation:
            fail(f"{ending} orientation {actual}, planned {orientation}")
        if x < core[0] - 0.01 or y < core[1] - 0.01 or x + width > core[2] + 0.01 or y + height > core[3] + 0.01:
            fail(f"{ending} lies outside the core")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"{first} overlaps {second}")
    intruders = defaultdict(list)
    macro_names = set(sizes) - {cell for cell in sizes if cell.startswith("sg13g2_")}
    for name, (master, x, y, _) in components.items():
        if master in macro_names or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for ending, (left, bottom, right, top) in boxes.items():
            if x < right + halo and x + width > left - halo and y < top + halo and y + height > bottom - halo:
                intruders[ending].append(name)
    for ending, names_inside in sorted(intruders.items()):
        fail(f"{len(names_inside)} cells inside the {halo:g} um keep-out of {ending}, first {names_inside[0]}")
    if len(boxes) == len(MACROS) and not intruders:
        passed(f"{len(boxes)} macros placed as planned with {halo:g} um keep-outs clear")
    return boxes


def check_layers(settings, routing):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    text = open(routing).read()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    layers = [low, high] + (list(match.groups()) if match else [None, None])
    if None in layers or any(layer not in LAYERS for layer in layers) or high != "Metal5" or layers[3] != "Metal5":
        fail(f"signal layers {low}-{high} in the settings and {layers[2]}-{layers[3]} for routing, not within Metal1-Metal5")
    else:
        passed(f"signal layers {low}-{high}, top Metal5")


def check_chains(components, pins, nets, outputs, sync_pattern):
    pin_net = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    driver = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN" and pin in outputs.get(components.get(inst, ("",))[0], ()):
                driver[net] = (inst, pin)

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for member, pin in nets[net] if member == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            net = pin_net.get((source[0], "CLK")) or pin_net.get((source[0], "A"))
        return None

    def through_buffers(net):
        """The loads of a net and of the buffers and inverters behind it."""
        found, nets_seen = [], set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current is None or current in nets_seen:
                continue
            nets_seen.add(current)
            for inst, pin in nets[current]:
                master = components.get(inst, ("",))[0]
                if re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                    pending.append(pin_net.get((inst, "X")) or pin_net.get((inst, "Y")))
                elif (inst, pin) != driver.get(current):
                    found.append((inst, pin))
        return found

    lengths = defaultdict(list)
    for chain in range(sum(CHAINS.values())):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops, seen = [], set()
        while net is not None:
            loads = [inst for inst, pin in through_buffers(net) if pin == "SCD"]
            if len(loads) != 1 or loads[0] in seen:
                break
            flops.append(loads[0])
            seen.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
        if not flops:
            fail(f"scan chain {chain} has no flip-flop behind scan_in[{chain}]")
            continue
        gates = [inst for inst, pin in through_buffers(net)
                 if pin == "A" and components.get(inst, ("",))[0].startswith("sg13g2_and2")] if net else []
        gated = any(("PIN", f"scan_out[{chain}]") in through_buffers(pin_net.get((gate, "X"))) for gate in gates)
        if not gated:
            fail(f"scan chain {chain} does not end in scan_out[{chain}] through a gate")
        clocks = {clock_port(flop) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            fail(f"scan chain {chain} mixes clocks {sorted(map(str, clocks))}")
            continue
        last = flops[-1]
        group = last.rsplit(".", 1)[0]
        if "." in last and re.fullmatch(sync_pattern, group.split(".")[-1]):
            readers = nets.get(pin_net.get((last, "Q")), [])
            if any(inst.startswith(group + ".") and pin == "D" for inst, pin in readers):
                fail(f"scan chain {chain} ends on the synchronizer stage {last}")
        lengths[clocks.pop()].append(len(flops))
    for clock, count in CHAINS.items():
        found = lengths.get(clock, [])
        if len(found) != count:
            fail(f"{len(found)} scan chains on {clock}, planned {count}")
            continue
        mean = sum(found) / len(found)
        spread = max(abs(length - mean) / mean for length in found)
        (passed if spread <= 0.05 else fail)(
            f"{count} scan chains on {clock}, {min(found)} to {max(found)} flip-flops, "
            f"{100 * spread:.1f}% from the mean (limit 5%)")


SPARE = re.compile(r"spare_(\d+)_(\d+)_")
SPARE_SHARE = 1.5
SPARE_REACH = 80.0


def check_spares(components, sizes):
    groups = defaultdict(list)
    cells = []
    for name, (master, x, y, _) in components.items():
        if x is None or master not in sizes or re.match(r"sg13g2_(fill|decap|antenna)", master):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match:
            if master != "sg13g2_tielo":
                groups[match.groups()].append(centre)
        elif master.startswith("sg13g2_"):
            cells.append((name, centre))
    spares = sum(len(members) for members in groups.values())
    instances = spares + len(cells)
    if not groups:
        fail("no spare cell groups")
        return
    share = 100.0 * spares / instances
    (passed if share >= SPARE_SHARE else fail)(
        f"{spares} spare cells in {len(groups)} groups, {share:.2f}% of {instances} instances (at least {SPARE_SHARE}%)")
    bins = defaultdict(list)
    for members in groups.values():
        x = sum(point[0] for point in members) / len(members)
        y = sum(point[1] for point in members) / len(members)
        bins[(int(x // SPARE_REACH), int(y // SPARE_REACH))].append((x, y))
    farthest, where = 0.0, None
    for name, (x, y) in cells:
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in bins.get((column + dx, row + dy), [])]
        nearest = min((((x - px) ** 2 + (y - py) ** 2) ** 0.5 for px, py in near), default=float("inf"))
        if nearest > farthest:
            farthest, where = nearest, name
    (passed if farthest <= SPARE_REACH else fail)(
        f"farthest cell from a spare group {farthest:.1f} um ({where}; at most {SPARE_REACH:g} um)")


def check_wiring(path):
    text = open(path).read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        fail("DEF has no NETS section")
        return
    layers = defaultdict(int)
    for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(1)):
        layers[layer] += 1
    if not layers:
        print("     no signal wiring in the DEF (placed design)")
        return
    outside = {layer: count for layer, count in layers.items() if layer not in LAYERS}
    if outside:
        fail(f"signal wiring outside Metal1-Metal5: {dict(outside)}")
    else:
        passed(f"signal wiring on {', '.join(sorted(layers))} only")


def check_clocks(path, bounds):
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line")
            continue
        figures[fields[0]] = fields[1]
    for (clock, scene), (skew_limit, insertion_limit) in bounds.items():
        latency = re.fullmatch(r"(-?[\d.]+)-(-?[\d.]+)", figures.get(f"latency_{clock}_{scene}_ns", ""))
        skew = figures.get(f"skew_{clock}_{scene}_ns")
        if latency is None or skew is None:
            fail(f"{path} has no latency or skew of {clock} at the {scene} corner")
            continue
        late = float(latency.group(2))
        ok = float(skew) <= skew_limit and late <= insertion_limit
        (passed if ok else fail)(
            f"{clock} {scene}: skew {float(skew):.3f} ns (at most {skew_limit:g}), "
            f"insertion {late:.3f} ns (at most {insertion_limit:g})")
    # a speed grade's SRAM clocks lead their capture flops on purpose, within the plan's bound
    if "sram_lead_ns" in figures:
        lead = re.fullmatch(r"(-?[\d.]+)-(-?[\d.]+)", figures["sram_lead_ns"])
        if lead is None:
            fail(f"{path}: unparsed SRAM lead {figures['sram_lead_ns']}")
        else:
            ok = float(lead.group(2)) <= SRAM_LEAD_LIMIT
            (passed if ok else fail)(
                f"SRAM clock lead over the capture flops {float(lead.group(1)):.3f} to {float(lead.group(2)):.3f} ns "
                f"(at most {SRAM_LEAD_LIMIT:g})")
    if "sram_port_spread_ns" in figures:
        spread = float(figures["sram_port_spread_ns"])
        (passed if spread <= SRAM_SPREAD_LIMIT else fail)(
            f"two-port read clock ahead of the write clock by {spread:.3f} ns (at most {SRAM_SPREAD_LIMIT:g})")


# largest lead of an advanced SRAM clock pin over its capture flops, from the plan's section on the speed grade
SRAM_LEAD_LIMIT = 1.2
SRAM_SPREAD_LIMIT = 0.05

# skew and insertion bounds by domain and corner, derived in the plan's clock tree section
CLOCK_BOUNDS = {
    ("pix_clk", "slow"): (0.60, 3.00), ("pix_clk", "fast"): (0.30, 1.50),
    ("fab_clk", "slow"): (0.30, 1.50), ("fab_clk", "fast"): (0.15, 0.75),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, nargs="+")
    parser.add_argument("--routing", required=True)
    parser.add_argument("--timing", help="figures of the routed timing report, for clock skew and insertion")
    args = parser.parse_args()

    sizes, outputs = read_lefs()
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    die, rows, components, pins, nets = read_def(args.def_file)
    if not rows or not components:
        fail("DEF has no rows or no components")
        return 1
    core = check_outline(die, rows, settings, args.netlist, sizes)
    check_pins(die, pins)
    check_macros(components, sizes, float(settings.get("MACRO_HALO", "nan")), core)
    check_layers(settings, args.routing)
    pattern = "|".join(glob.replace("*", ".*") for glob in settings.get("SYNCHRONIZER_INSTANCES", "").split())
    check_chains(components, pins, nets, outputs, pattern)
    check_spares(components, sizes)
    check_wiring(args.def_file)
    if args.timing:
        check_clocks(args.timing, CLOCK_BOUNDS)
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

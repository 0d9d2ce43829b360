#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

GRADE_MHZ = (128.0, 140.0)

# plan basis, typed from the plan's first estimate
PLAN_FLOPS = 21000
PLAN_CLOCKED = 0.8
PLAN_FLOP_FJ = 31.0
PLAN_TREE_FJ = 9.0
PLAN_CELLS = 84000
PLAN_ACTIVITY = 0.15
PLAN_TRANSITION_FJ = 15.0
PLAN_MHZ = 128.0
PLAN_MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (1, 91.42),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (2, 47.61),
    "RM_IHPSG13_1P_256x16_c2_bm_bist": (1, 20.31),
}

# macro states are indexed {MEN, WEN, REN}
READ = 0b101
WRITE = 0b110
TOGGLE_CAP = 0.5
SUPPLY_V = 1.20


class Failure(Exception):
    pass


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f"can't read {path}: {error.strerror}")


def pattern(text):
    return re.compile(re.escape(text).replace(r"\*", r"[^.]*") + "$")


def read_duty(path):
    duty = {}
    run_ns = None
    with opened(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# run_ns":
                run_ns = float(fields[1])
            elif fields[0] == "kind":
                continue
            elif len(fields) == 7:
                kind, name, port, state, count, cycles, share = fields
                duty[(kind, name, port, state)] = int(count) / int(cycles)
            else:
                raise Failure(f"{path}:{number}: not a duty row")
    if run_ns is None:
        raise Failure(f"{path}: no run length")
    return duty, run_ns


def read_full_rate(path):
    rows = []
    with opened(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected kind, name, port, state and two shares")
            kind, name, port, state = fields[:4]
            shares = []
            for text in fields[4:]:
                if text == "workload":
                    shares.append(None)
                else:
                    try:
                        shares.append(float(text))
                    except ValueError:
                        raise Failure(f"{path}:{number}: share {text} is not a number")
            rows.append((kind, pattern(name), "" if port == "-" else port, state, shares, number, name))
    return rows


def full_rate_share(rows, kind, name, port, state, workload, source):
    found = [row for row in rows if row[0] == kind and row[1].match(name) and row[2] == port and row[3] == state]
    if not found:
        raise Failure(f"{source}: no full-rate share for {kind} {name} {port} {state}".replace("  ", " "))
    shares = found[0][4]
    return [workload if share is None else share for share in shares]


def read_groups(path):
    groups = {}
    with opened(path) as log:
        for line in log:
            if line.startswith("GROUP "):
                _, group, name = line.split(None, 2)
                groups[name.strip()] = group
    if not groups:
        raise Failure(f"{path}: no GROUP lines")
    return groups


def read_instances(path):
    rows = []
    with opened(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise Failure(f"{path}: not an instance power table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: not understood")
    return rows


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with opened(path) as script:
        for line in script:
            if not line.startswith('set "::so::activity('):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}: activity line {line.strip()[:80]} not understood")
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_outputs(path):
    outputs = collections.defaultdict(set)
    cell = pin = None
    with opened(path) as library:
        for line in library:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match[1]
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match[1]
                continue
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output"?', line):
                outputs[cell].add(pin)
    if not outputs:
        raise Failure(f"{path}: no cells")
    return outputs


def group_text(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Failure("unbalanced Liberty group")


def evaluate(condition, values):
    expression = condition
    for name, value in values.items():
        expression = re.sub(rf"\b{name}\b", "True" if value else "False", expression)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    words = set(re.findall(r"\w+", expression))
    if words - {"True", "False", "not", "and", "or"} or re.search(r"[^\w() ]", expression):
        raise Failure(f"Liberty condition {condition} not understood")
    return eval(expression, {"__builtins__": {}})


def read_macro_library(path):
    with opened(path) as library:
        text = library.read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    area = re.search(r"\barea\s*:\s*([0-9.]+)", text)
    if not (cell and area):
        raise Failure(f"{path}: no cell or no area")
    energies = {}
    for port in ("A", "B"):
        start = re.search(rf"pin\s*\(\s*{port}_CLK\s*\)", text)
        if not start:
            continue
        clock = group_text(text, start.start())
        table = {}
        for power in re.finditer(r"internal_power\s*\(\s*\)", clock):
            body = group_text(clock, power.start())
            when = re.search(r'when\s*:\s*"([^"]*)"', body)
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", body)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", body)
            if not (when and rise and fall):
                raise Failure(f"{path}: a clock power group of port {port} not understood")
            table[when[1]] = float(rise[1]) + float(fall[1])
        states = {}
        for state in range(8):
            values = {f"{port}_MEN": state >> 2 & 1, f"{port}_WEN": state >> 1 & 1, f"{port}_REN": state & 1}
            matches = [energy for condition, energy in table.items() if evaluate(condition, values)]
            if len(matches) != 1:
                raise Failure(f"{path}: {len(matches)} clock power conditions of port {port} hold in state {state:03b}")
            states[state] = matches[0]
        energies[port] = states
    if not energies:
        raise Failure(f"{path}: no clock pin")
    return cell[1], {"ports": energies, "area": float(area[1])}


def read_placement(path):
    places = {}
    scale = None
    inside = False
    with opened(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match[1].replace("\\", "")] = (int(match[2]), int(match[3]))
    if not scale or not places:
        raise Failure(f"{path}: no units or no placed components")
    return {name: (x / scale, y / scale) for name, (x, y) in places.items()}


def plain(name):
    return name.strip().lstrip("\\").strip()


def split_nets(text):
    nets = []
    for token in re.findall(r"\\\S+|[^\s{},]+", text):
        nets.append(plain(token))
    return nets


def read_netlist(path):
    with opened(path) as netlist:
        text = netlist.read()
    instances = {}
    assigns = {}
    statement_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith(("module", "input", "output", "wire", "endmodule", "//", "inout")):
            continue
        if body.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", body)
            if not match:
                raise Failure(f"{path}: assignment {body[:80]} not understood")
            assigns[plain(match[1])] = plain(match[2])
            continue
        match = statement_pattern.match(body)
        if not match:
            raise Failure(f"{path}: statement {body[:80]} not understood")
        cell, name, connections = match[1], plain(match[2]), match[3]
        pins = {}
        index = 0
        while True:
            start = connections.find(".", index)
            if start < 0:
                break
            pin = re.match(r"\.(\w+)\s*\(", connections[start:])
            if not pin:
                index = start + 1
                continue
            position = start + pin.end()
            depth = 1
            while depth:
                character = connections[position]
                if character == "\\":
                    while not connections[position].isspace():
                        position += 1
                    continue
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                position += 1
            pins[pin[1]] = split_nets(connections[start + pin.end():position - 1])
            index = position
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, assigns


class Design:
    def __init__(self, instances, assigns, outputs, groups, activity, hertz):
        self.instances = instances
        self.outputs = outputs
        self.groups = groups
        self.activity = activity
        self.hertz = hertz
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                if self.is_output(cell, pin):
                    for net in nets:
                        self.driver[net] = (name, pin)
        for net, source in assigns.items():
            if net not in self.driver:
                self.driver[net] = ("=", source)

    def is_output(self, cell, pin):
        if cell.startswith("RM_"):
            return pin.endswith("_DOUT")
        if cell not in self.outputs:
            raise Failure(f"cell {cell} is not in the cell library")
        return pin in self.outputs[cell]

    def source(self, net):
        seen = set()
        while net in self.driver and self.driver[net][0] == "=":
            if net in seen:
                raise Failure(f"assignment loop at {net}")
            seen.add(net)
            net = self.driver[net][1]
        return self.driver.get(net), net

    def clock_domain(self, name):
        # follow the clock pin up the tree to a clock gate or a port
        cell, pins = self.instances[name]
        pin = "CLK" if "CLK" in pins else "A"
        net = pins[pin][0]
        for _ in range(200):
            found, net = self.source(net)
            if found is None:
                return ("port", net)
            driver = found[0]
            driver_cell, driver_pins = self.instances[driver]
            if driver_cell.startswith("sg13g2_slgcp"):
                return ("gate", driver.removesuffix(".u_cell"))
            if driver_cell.startswith("sg13g2_tie"):
                return ("tied", driver)
            if self.groups.get(driver) == "clock" and "A" in driver_pins:
                net = driver_pins["A"][0]
                continue
            raise Failure(f"the clock of {name} comes from {driver} ({driver_cell}), not a tree, gate or port")
        raise Failure(f"the clock tree above {name} is deeper than 200 cells")

    def toggles(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Failure(f"no activity for pin {key}")
        return self.activity[key][0] / self.hertz


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--duty", required=True)
    parser.add_argument("--full-rate", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tile-um", type=float, default=75.6)
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        report = estimate(args)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    with open(args.output, "w") as output:
        output.write(report)
    print(report, end="")
    return 0


def estimate(args):
    duty, run_ns = read_duty(args.duty)
    full_rate = read_full_rate(args.full_rate)
    macro_energy = dict(read_macro_library(path) for path in args.macro_lib)

    # every share that the full-rate table names must have been measured
    for kind, name, port, state, shares, number, text in full_rate:
        measured = [key for key in duty if key[0] == kind and name.match(key[1]) and key[2] == port and key[3] == state]
        if not measured:
            raise Failure(f"{args.full_rate}:{number}: {kind} {text} has no measured duty")

    groups = read_groups(args.groups)
    rows = read_instances(args.instances)
    activity = read_activity(args.activity)
    if "pix_clk" not in activity:
        raise Failure(f"{args.activity}: no activity for pix_clk")
    hertz = activity["pix_clk"][0] / 2
    outputs = read_outputs(args.cell_lib)
    instances, assigns = read_netlist(args.netlist)
    design = Design(instances, assigns, outputs, groups, activity, hertz)

    def share(kind, name, port, state):
        key = (kind, name, port, state)
        if key not in duty:
            raise Failure(f"{args.duty}: no duty for {kind} {name} {port} {state}".replace("  ", " "))
        return duty[key]

    def full_shares(kind, name, port, state):
        return full_rate_share(full_rate, kind, name, port, state, share(kind, name, port, state), args.full_rate)

    # clock domains: a gate's open share now and at full rate, or the ungated clock
    domain_ratio = {}

    def domain_ratios(domain):
        if domain not in domain_ratio:
            kind, name = domain
            if kind == "gate":
                workload = share("gate", name, "", "open")
                shares = full_shares("gate", name, "", "open")
                domain_ratio[domain] = [full / workload if workload > 0 else 1.0 for full in shares]
            elif kind == "tied":
                domain_ratio[domain] = [0.0, 0.0]
            else:
                domain_ratio[domain] = [1.0, 1.0]
        return domain_ratio[domain]

    input_ratio = {}
    for port in ("a_de", "b_de"):
        workload = share("input", port, "", "high")
        input_ratio[port] = [full / workload for full in full_shares("input", port, "", "high")]

    macro_read_ratio = {}
    for (kind, name, port, state), value in duty.items():
        if kind == "macro" and state == "enabled":
            reads = [full_shares("macro", name, port, state) for state in ("read", "write")]
            macro_read_ratio[(name, port)] = [(read + write) / value if value > 0 else 1.0
                                              for read, write in zip(*reads)]

    # data activity ratio of a net, from the registers, macros and ports that launch it
    net_ratio = {}

    def launch_ratio(start):
        stack = [start]
        active = set()
        while stack:
            net = stack[-1]
            if net in net_ratio:
                stack.pop()
                continue
            found, root = design.source(net)
            if found is None:
                net_ratio[net] = input_ratio.get(root, [1.0, 1.0])
                stack.pop()
                continue
            driver, pin = found
            cell, pins = design.instances[driver]
            if cell.startswith("RM_"):
                net_ratio[net] = macro_read_ratio[(driver, pin[0])]
                stack.pop()
                continue
            if cell.startswith(("sg13g2_tie", "sg13g2_slgcp")):
                net_ratio[net] = [0.0, 0.0] if cell.startswith("sg13g2_tie") else [1.0, 1.0]
                stack.pop()
                continue
            if groups.get(driver) == "sequential":
                domain = design.clock_domain(driver)
                if domain[0] != "port":
                    net_ratio[net] = domain_ratios(domain)
                    stack.pop()
                    continue
                # scan_en is low in the run, so only D carries data
                inputs = [pins["D"][0]] if "D" in pins else []
            else:
                inputs = [nets[0] for name, nets in pins.items() if not design.is_output(cell, name) and nets]
            pending = [item for item in inputs if item not in net_ratio and item not in active]
            if pending:
                active.add(net)
                stack.extend(pending)
                continue
            # a net still in progress closes a loop and adds nothing
            known = [net_ratio[item] for item in inputs if item in net_ratio]
            net_ratio[net] = [max([ratio[index] for ratio in known], default=0.0) for index in range(2)]
            active.discard(net)
            stack.pop()
        return net_ratio[start]

    def capped(ratio, toggles, clocked):
        # toggles per cycle stay below those of random data on a register clocked every cycle
        if toggles <= 0 or ratio <= 1:
            return ratio
        return min(ratio, max(1.0, TOGGLE_CAP * clocked / toggles))

    totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    fabric = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    flops = []
    macro_rows = []
    logic = {"count": 0, "toggles": 0.0, "full_toggles": [0.0, 0.0]}

    placed_power = {}

    def add(group, dynamic, full, leakage, domain=None, name=None):
        if name:
            placed_power[name] = (dynamic, full[0], leakage, domain == ("port", "fab_clk"))
        totals[group][0] += dynamic
        totals[group][1] += full[0]
        totals[group][2] += full[1]
        totals[group][3] += leakage
        if domain == ("port", "fab_clk"):
            fabric[group][0] += dynamic
            fabric[group][1] += full[0]
            fabric[group][2] += full[1]

    for name, cell, internal, switching, leakage in rows:
        dynamic = internal + switching
        group = "macro" if cell.startswith("RM_") else groups.get(name, "combinational")
        if group == "macro":
            macro_rows.append((name, cell, internal, switching, leakage))
        elif name not in instances:
            if abs(dynamic) > 1e-9:
                raise Failure(f"{name} has {dynamic * 1e6:.3f} uW of dynamic power and is not in the netlist")
            add(group, dynamic, (dynamic, dynamic), leakage)
        elif group == "clock":
            domain = design.clock_domain(name)
            ratios = domain_ratios(domain)
            add(group, dynamic, [dynamic * ratio for ratio in ratios], leakage, domain, name)
        elif group == "sequential":
            edges = design.toggles(name, "CLK") / 2
            flops.append((name, cell, edges, dynamic, leakage, design.clock_domain(name)))
        else:
            pins = instances[name][1]
            outs = [pin for pin in pins if design.is_output(cell, pin)]
            toggles = sum(design.toggles(name, pin) for pin in outs)
            logic["count"] += 1
            logic["toggles"] += toggles
            full = []
            for index in range(2):
                ratio = capped(max([launch_ratio(pins[pin][0])[index] for pin in outs], default=1.0), toggles, 1.0)
                logic["full_toggles"][index] += toggles * ratio
                full.append(dynamic * ratio)
            add(group, dynamic, full, leakage, name=name)

    # a flop's clock energy is that of an idle flop of its cell in the same run
    idle = collections.defaultdict(list)
    for name, cell, edges, dynamic, leakage, domain in flops:
        if edges > 0 and design.toggles(name, "Q") == 0 and design.toggles(name, "D") == 0:
            idle[cell].append(dynamic / (edges * hertz))
    clock_energy = {cell: statistics.median(values) for cell, values in idle.items()}
    sequential = {"edges": 0.0, "clock": 0.0, "count": len(flops), "full_edges": [0.0, 0.0]}
    for name, cell, edges, dynamic, leakage, domain in flops:
        if edges == 0:
            add("sequential", dynamic, (dynamic, dynamic), leakage, domain, name)
            continue
        if cell not in clock_energy:
            raise Failure(f"no idle flop of cell {cell} gives its clock energy")
        clock = clock_energy[cell] * edges * hertz
        data = dynamic - clock
        sequential["edges"] += edges
        sequential["clock"] += clock
        ratios = domain_ratios(domain)
        toggles = design.toggles(name, "Q")
        full = []
        for index in range(2):
            if domain[0] == "gate":
                data_ratio = ratios[index]
            else:
                data_ratio = launch_ratio(instances[name][1]["D"][0])[index]
            clocked = min(edges * ratios[index], 1.0)
            sequential["full_edges"][index] += clocked
            full.append(clock * ratios[index] + max(data, 0.0) * capped(data_ratio, toggles, clocked))
        add("sequential", dynamic, full, leakage, domain, name)

    # macros from the Liberty's energy per clock edge in each state of MEN, WEN and REN
    macros = []
    for name, cell, internal, switching, leakage in macro_rows:
        if cell not in macro_energy:
            raise Failure(f"no Liberty for macro {cell}")
        if cell not in PLAN_MACROS:
            raise Failure(f"the plan has no figure for macro {cell}")
        ports, plan_energy = PLAN_MACROS[cell]
        entry = {"name": name, "signoff": internal + switching + leakage, "leakage": leakage,
                 "plan": ports * plan_energy * 1e-12 * PLAN_MHZ * 1e6, "true": 0.0, "timer": 0.0,
                 "access": 0.0, "full": [0.0, 0.0], "enabled": 0.0, "full_enabled": [0.0, 0.0],
                 "area": macro_energy[cell]["area"]}
        for port, energy in macro_energy[cell]["ports"].items():
            states = [share("macro", name, port, f"idle_{code:03b}") for code in range(4)] + [0.0] * 4
            states[READ] = share("macro", name, port, "read")
            states[WRITE] = share("macro", name, port, "write")
            states[0b111] = share("macro", name, port, "read_write")
            enabled = share("macro", name, port, "enabled")
            states[0b100] = enabled - states[READ] - states[WRITE] - states[0b111]
            known = 1.0 - share("macro", name, port, "unknown")
            states = [value / known for value in states]
            entry["true"] += sum(states[code] * energy[code] for code in range(8)) * 1e-12 * hertz
            # the timer takes the pins' probabilities as independent
            marginal = [sum(states[code] for code in range(8) if code >> bit & 1) for bit in (2, 1, 0)]
            for code in range(8):
                probability = 1.0
                for bit, value in zip((2, 1, 0), marginal):
                    probability *= value if code >> bit & 1 else 1.0 - value
                entry["timer"] += probability * energy[code] * 1e-12 * hertz
            entry["enabled"] += enabled / known
            idle = sum(states[:4])
            idle_energy = sum(states[code] * energy[code] for code in range(4)) / idle if idle else 0.0
            reads = full_shares("macro", name, port, "read")
            writes = full_shares("macro", name, port, "write")
            entry["access"] += (reads[0] * energy[READ] + writes[0] * energy[WRITE]) * 1e-12 * PLAN_MHZ * 1e6
            for index in range(2):
                idle_share = max(1.0 - reads[index] - writes[index], 0.0)
                entry["full"][index] += (reads[index] * energy[READ] + writes[index] * energy[WRITE]
                                         + idle_share * idle_energy) * 1e-12 * PLAN_MHZ * 1e6
                entry["full_enabled"][index] += reads[index] + writes[index]
        # address, data and the other pins switch with the accesses
        entry["pins"] = internal + switching - entry["timer"]
        for index in range(2):
            scale = entry["full_enabled"][index] / entry["enabled"] if entry["enabled"] else 1.0
            entry["full"][index] += entry["pins"] * scale * PLAN_MHZ * 1e6 / hertz + leakage
        macros.append(entry)

    def macro_sum(key, index=None):
        return sum(entry[key] if index is None else entry[key][index] for entry in macros)

    groups_now = {group: totals[group][0] + totals[group][3] for group in ("clock", "sequential", "combinational")}
    groups_now["macro"] = macro_sum("signoff")
    order = ("macro", "clock", "sequential", "combinational")
    total = sum(groups_now.values())
    to_plan = PLAN_MHZ * 1e6 / hertz

    # full rate at 128 MHz, and the dynamic part of the pixel clock's domain scaled to the faster grade
    full = {}
    for index in range(2):
        for group in order:
            if group == "macro":
                value = macro_sum("full", index)
                leakage = macro_sum("leakage")
                fabric_part = 0.0
            else:
                value = totals[group][1 + index] * to_plan + totals[group][3]
                leakage = totals[group][3]
                fabric_part = fabric[group][1 + index] * to_plan
            full[(group, index, GRADE_MHZ[0])] = value
            full[(group, index, GRADE_MHZ[1])] = ((value - leakage - fabric_part) * GRADE_MHZ[1] / GRADE_MHZ[0]
                                                  + fabric_part + leakage)

    lines = []
    out = lines.append
    milli = 1e3

    out(f"Sign-off power run: {run_ns:.3f} ns of the workload, pix_clk at {hertz / 1e6:.3f} MHz")
    out("")
    out(f"{'Group':16s} {'mW':>9s}")
    for group in order:
        out(f"{group:16s} {groups_now[group] * milli:9.3f}")
    out(f"{'total':16s} {total * milli:9.3f}")
    out("")

    out("Macros (mW): the sign-off's figure; its access part from the pins' duties taken as independent;")
    out("the access part from the measured states; the full rate at ratio 1 and 2 at 128 MHz")
    for entry in macros:
        out(f"  {entry['name']:44s} {entry['signoff'] * milli:7.3f} {entry['timer'] * milli:7.3f} "
            f"{entry['true'] * milli:7.3f} {entry['full'][0] * milli:7.3f} {entry['full'][1] * milli:7.3f}")
    out("")

    out("Reconciliation with the plan (mW): each step replaces one factor of the plan's basis")
    steps = []

    def walk(title, plan, changes):
        value = plan
        out(f"  {title:54s} {'':>8s} {plan * milli:8.2f}")
        for label, new in changes:
            # changes between rounded figures, so that a column of them adds up
            change = round(new * milli, 2) - round(value * milli, 2)
            out(f"    {label:52s} {change:+8.2f} {new * milli:8.2f}")
            value = new
        steps.append((title, plan, value))

    count = sequential["count"]
    clocked = sequential["edges"] / count
    per_edge = sequential["edges"] * hertz
    flop_fj = sequential["clock"] / per_edge * 1e15
    tree_fj = totals["clock"][0] / per_edge * 1e15
    data_fj = (totals["sequential"][0] - sequential["clock"]) / per_edge * 1e15
    plan_fj = PLAN_FLOP_FJ + PLAN_TREE_FJ
    walk("flops and clock tree, plan", PLAN_FLOPS * PLAN_CLOCKED * plan_fj * 1e-15 * PLAN_MHZ * 1e6, (
        (f"flops {PLAN_FLOPS} to {count}", count * PLAN_CLOCKED * plan_fj * 1e-15 * PLAN_MHZ * 1e6),
        (f"clocked share {PLAN_CLOCKED:.2f} to {clocked:.4f}", count * clocked * plan_fj * 1e-15 * hertz),
        (f"flop clock energy {PLAN_FLOP_FJ:.0f} to {flop_fj:.1f} fJ an edge",
         count * clocked * (flop_fj + PLAN_TREE_FJ) * 1e-15 * hertz),
        (f"tree energy {PLAN_TREE_FJ:.0f} to {tree_fj:.1f} fJ a flop edge",
         count * clocked * (flop_fj + tree_fj) * 1e-15 * hertz),
        (f"data energy in flops, {data_fj:.1f} fJ a flop edge, and leakage",
         groups_now["clock"] + groups_now["sequential"])))

    cells = logic["count"]
    activity_now = logic["toggles"] / cells
    transition_fj = totals["combinational"][0] / (logic["toggles"] * hertz) * 1e15
    walk("logic, plan", PLAN_CELLS * PLAN_ACTIVITY * PLAN_TRANSITION_FJ * 1e-15 * PLAN_MHZ * 1e6, (
        (f"cells {PLAN_CELLS} to {cells}", cells * PLAN_ACTIVITY * PLAN_TRANSITION_FJ * 1e-15 * PLAN_MHZ * 1e6),
        (f"transitions a cell and cycle {PLAN_ACTIVITY:.2f} to {activity_now:.4f}",
         cells * activity_now * PLAN_TRANSITION_FJ * 1e-15 * hertz),
        (f"energy a transition {PLAN_TRANSITION_FJ:.0f} to {transition_fj:.2f} fJ, and leakage",
         groups_now["combinational"])))

    walk("macros, plan", macro_sum("plan"), (
        ("energy of each access as the macros are used", macro_sum("access")),
        ("accesses of the workload run, idle clock edges included", macro_sum("true")),
        ("address, data and other pins, leakage", macro_sum("true") + macro_sum("pins") + macro_sum("leakage")),
        ("pin duties taken as independent by the timer", macro_sum("signoff"))))

    plan_total = sum(step[1] for step in steps)
    now_total = sum(step[2] for step in steps)
    out(f"  plan {plan_total * milli:.2f}, sign-off {now_total * milli:.2f}, difference "
        f"{(now_total - plan_total) * milli:+.2f}")
    out("")

    out("Sustained full rate (mW): a pixel in every cycle on every lane, B at ratio 1 or 2 per axis")
    out(f"{'Group':16s} {'workload':>9s} " + " ".join(f"{f'{mhz:.0f} r{index + 1}':>9s}"
                                                      for mhz in GRADE_MHZ for index in range(2)))
    for group in order:
        values = [groups_now[group]] + [full[(group, index, mhz)] for mhz in GRADE_MHZ for index in range(2)]
        out(f"{group:16s} " + " ".join(f"{value * milli:9.2f}" for value in values))
    sums = [total] + [sum(full[(group, index, mhz)] for group in order) for mhz in GRADE_MHZ for index in range(2)]
    out(f"{'total':16s} " + " ".join(f"{value * milli:9.2f}" for value in sums))
    out(f"{'current (mA)':16s} " + " ".join(f"{value / SUPPLY_V * milli:9.1f}" for value in sums))
    out("")
    leakage = sum(totals[group][3] for group in ("clock", "sequential", "combinational")) + macro_sum("leakage")
    workload_true = total - macro_sum("signoff") + macro_sum("true") + macro_sum("pins") + macro_sum("leakage")
    out(f"clocked share of the flops at full rate {sequential['full_edges'][0] / count:.4f} (ratio 1), "
        f"{sequential['full_edges'][1] / count:.4f} (ratio 2); transitions a logic cell and cycle "
        f"{logic['full_toggles'][0] / cells:.4f}, {logic['full_toggles'][1] / cells:.4f}")
    fabric_now = sum(part[0] for part in fabric.values())
    workload_grade = (total - leakage - fabric_now) * to_plan * GRADE_MHZ[1] / GRADE_MHZ[0] + fabric_now + leakage
    out(f"workload with the macros' measured states {workload_true * milli:.2f} mW, leakage {leakage * milli:.3f} mW")
    out(f"workload scaled to {GRADE_MHZ[1]:.0f} MHz {workload_grade * milli:.2f} mW")

    # current density of the standard cells by tile and of each macro over its area, at 1.20 V
    places = read_placement(args.layout)
    tiles = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (now, full_one, leakage, fab) in placed_power.items():
        if name not in places:
            raise Failure(f"{name} is not placed in {args.layout}")
        x, y = places[name]
        tile = tiles[(int(x // args.tile_um), int(y // args.tile_um))]
        speed = 1.0 if fab else GRADE_MHZ[1] / GRADE_MHZ[0]
        tile[0] += now + leakage
        tile[1] += full_one * to_plan + leakage
        tile[2] += full_one * to_plan * speed + leakage
    tile_mm2 = (args.tile_um * 1e-3) ** 2
    densest = [max(tile[index] for tile in tiles.values()) / SUPPLY_V / tile_mm2 * milli for index in range(3)]
    out(f"standard cells, densest {args.tile_um:.1f} um tile: {densest[0]:.1f} mA/mm2 in the workload, "
        f"{densest[1]:.1f} at full rate (ratio 1, 128 MHz), {densest[2]:.1f} at 140 MHz")
    entry = max(macros, key=lambda item: item["full"][0] / item["area"])
    density = entry["full"][0] / SUPPLY_V / (entry["area"] * 1e-6) * milli
    out(f"densest macro {entry['name']}: {entry['full'][0] / SUPPLY_V * milli:.2f} mA over "
        f"{entry['area'] * 1e-6:.3f} mm2, {density:.1f} mA/mm2 at full rate (ratio 1, 128 MHz), "
        f"{density * GRADE_MHZ[1] / GRADE_MHZ[0]:.1f} at 140 MHz")
    out(f"fabric clock domain {fabric_now * milli:.3f} mW, kept at 50 MHz in every grade")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())

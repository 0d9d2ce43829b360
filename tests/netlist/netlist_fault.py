#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FOLLOWED = re.compile(r"sg13g2_(buf|dlygate4sd[123]|inv)_\d+$")
FLOP = re.compile(r"sg13g2_s?dfrbp")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = (plain(pin.group(2)), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            self.instances[name] = (cell, pins)
            for pin, (net, _, _) in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = name
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.drivers.setdefault(plain(match.group(1)), ("assign", plain(match.group(2))))
        self.edits = []
        self.tied = set()

    def source(self, net):
        # driver of a net through buffers, delay cells, inverters and assigns
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if isinstance(driver, tuple):
                net = driver[1]
                continue
            cell, pins = self.instances[driver]
            if FOLLOWED.match(cell):
                net = pins["A"][0]
                continue
            return driver

    def connect(self, instance, pin, net):
        _, pins = self.instances[instance]
        _, start, end = pins[pin]
        text = f"\\{net} " if re.search(r"[^\w]", net) and net not in ("1'b0", "1'b1") else net
        self.edits.append((start, end, text))

    def write(self, path):
        text = self.text
        for start, end, replacement in sorted(self.edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        with open(path, "w") as out:
            out.write(text)


def chain_ends(path, chain):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[0] == str(chain):
                return fields[3].replace("\\", ""), fields[4].replace("\\", "")
    sys.exit(f"{path}: no chain {chain}")


def bypass_last_flop(netlist, chains, chain):
    # The scan output gate is moved from the last flop to the net at its scan input, so the chain
    # is one flop shorter than the chain list says.
    _, last = chain_ends(chains, chain)
    if last not in netlist.instances:
        sys.exit(f"last flop {last} of chain {chain} is not in the netlist")
    gate = f"scan_out_gate_{chain}"
    if gate not in netlist.instances:
        sys.exit(f"no instance {gate}")
    scan_input = netlist.instances[last][1]["SCD"][0]
    for pin, (net, _, _) in netlist.instances[gate][1].items():
        if pin not in OUTPUT_PINS and netlist.source(net) == last:
            netlist.connect(gate, pin, scan_input)
            previous = netlist.source(scan_input)
            print(f"chain {chain}: {gate}.{pin} moved from {last} to {previous}")
            return
    sys.exit(f"{gate} is not driven by {last}")


def cone_flops(netlist, net):
    # registers that reach a net through logic alone
    flops = set()
    seen = set()
    pending = [net]
    while pending:
        driver = netlist.source(pending.pop())
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        cell, pins = netlist.instances[driver]
        if FLOP.match(cell):
            flops.add(driver)
        elif cell.startswith("sg13g2_") and not cell.startswith("sg13g2_tie"):
            pending.extend(net for pin, (net, _, _) in pins.items() if pin not in OUTPUT_PINS)
    return sorted(flops)


def tie_reset(netlist, port):
    flops = cone_flops(netlist, port)
    if not flops:
        sys.exit(f"no register drives port {port}")
    for flop in flops:
        if flop not in netlist.tied:
            netlist.connect(flop, "RESET_B", "1'b1")
            netlist.tied.add(flop)
    print(f"{port}: RESET_B tied high on {len(flops)} registers: {' '.join(flops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", help="chain list of the flow")
    parser.add_argument("--bypass-chain", type=int, help="chain whose last flop is bypassed")
    parser.add_argument("--tie-reset", metavar="PORT", nargs="+", default=[],
                        help="output ports whose registers lose their reset")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    if args.bypass_chain is not None:
        if not args.chains:
            sys.exit("--bypass-chain needs --chains")
        bypass_last_flop(netlist, args.chains, args.bypass_chain)
    for port in args.tie_reset:
        tie_reset(netlist, port)
    if not netlist.edits:
        sys.exit("no change asked for")
    netlist.write(args.output)


if __name__ == "__main__":
    main()

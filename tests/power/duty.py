#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(
    r"^DUTY (?:"
    r"gate (?P<gate>\S+) pulses (?P<pulses>\d+) cycles (?P<gate_cycles>\d+)"
    r"|macro (?P<macro>\S+) port (?P<port>[AB]) states (?P<states>(?:\d+ ){8})"
    r"unknown (?P<unknown>\d+) cycles (?P<macro_cycles>\d+)"
    r"|input (?P<input>\S+) (?P<signal>a_de|b_de) (?P<words>\d+) cycles (?P<input_cycles>\d+)"
    r"|run (?P<run>\S+) ns (?P<ns>[0-9.]+)"
    r")$"
)

# macro states are indexed {MEN, WEN, REN}
READ = 0b101
WRITE = 0b110
BOTH = 0b111


def required_names(lanes):
    names = [("input", "a_de", ""), ("input", "b_de", "")]
    for lane in range(lanes):
        names.append(("gate", f"g_lane[{lane}].u_lane.u_clock_gate", ""))
    for delay in range(2):
        names.append(("macro", f"u_a_line_delay.u_a_delay{delay}.u_macro", "A"))
    for line in range(4):
        names.append(("macro", f"u_b_line_store.u_b_line{line}.u_macro", "A"))
    for lane in range(lanes):
        names.append(("macro", f"g_lane[{lane}].u_lane.u_histogram.u_macro", "A"))
        names.append(("macro", f"g_lane[{lane}].u_lane.u_histogram.u_macro", "B"))
        names.append(("macro", f"g_lane[{lane}].u_lane.u_decision.u_macro", "A"))
    return names


def block_path(path):
    # the monitor's own instance is the last part, and the block starts below the bench's dut
    parts = path.split(".")[:-1]
    if "dut" not in parts:
        raise ValueError(f"no dut in {path}")
    return ".".join(parts[parts.index("dut") + 1:])


def read_log(path):
    entries = {}
    errors = []
    passed = False
    run_ns = None
    with open(path) as log:
        for number, text in enumerate(log, 1):
            text = text.rstrip("\n")
            if text.strip() == "BENCH PASS":
                passed = True
            if not text.startswith("DUTY"):
                continue
            match = LINE.match(text)
            if not match:
                errors.append(f"line {number} not understood: {text}")
                continue
            if match["run"]:
                run_ns = float(match["ns"])
                continue
            if match["gate"]:
                key = ("gate", block_path(match["gate"]), "")
                value = {"active": int(match["pulses"]), "cycles": int(match["gate_cycles"])}
            elif match["macro"]:
                key = ("macro", block_path(match["macro"]), match["port"])
                states = [int(count) for count in match["states"].split()]
                value = {"states": states, "unknown": int(match["unknown"]), "cycles": int(match["macro_cycles"])}
            else:
                key = ("input", match["signal"], "")
                value = {"active": int(match["words"]), "cycles": int(match["input_cycles"])}
            if key in entries:
                errors.append(f"line {number} repeats {' '.join(key).strip()}")
            entries[key] = value
    return passed, run_ns, entries, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    passed, run_ns, entries, errors = read_log(args.log)
    if not passed:
        errors.append("the workload run did not end in BENCH PASS")
    if run_ns is None:
        errors.append("the run length is missing")
    for key in required_names(args.lanes):
        if key not in entries:
            errors.append(f"no count for {key[0]} {key[1]} {key[2]}".rstrip())
    cycles = {entry["cycles"] for entry in entries.values()}
    if cycles and max(cycles) - min(cycles) > 1:
        errors.append(f"monitors count different run lengths: {sorted(cycles)}")
    if cycles and min(cycles) == 0:
        errors.append("a monitor counted no cycles")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    rows = []
    for (kind, name, port), entry in sorted(entries.items()):
        total = entry["cycles"]
        if kind == "macro":
            states = entry["states"]
            enabled = sum(states[4:])
            for state, count in (("enabled", enabled), ("read", states[READ]), ("write", states[WRITE]),
                                 ("read_write", states[BOTH])):
                rows.append((kind, name, port, state, count, total))
            # idle states for the clock pin's power conditions
            for state in range(4):
                rows.append((kind, name, port, f"idle_{state:03b}", states[state], total))
            rows.append((kind, name, port, "unknown", entry["unknown"], total))
        else:
            rows.append((kind, name, port, "open" if kind == "gate" else "high", entry["active"], total))

    with open(args.output, "w") as table:
        table.write(f"# run_ns\t{run_ns:.3f}\n")
        table.write("kind\tname\tport\tstate\tcycles_active\tcycles\tshare\n")
        for kind, name, port, state, count, total in rows:
            table.write(f"{kind}\t{name}\t{port}\t{state}\t{count}\t{total}\t{count / total:.6f}\n")

    run_cycles = max(cycles)
    print(f"Workload run: {run_ns:.3f} ns, {run_cycles} pix_clk cycles")
    print()
    print(f"{'Signal':44s} {'Cycles':>8s} {'Share':>8s}")
    for label, key in (("input valid (a_de)", ("input", "a_de", "")), ("B word valid (b_de)", ("input", "b_de", ""))):
        entry = entries[key]
        print(f"{label:44s} {entry['active']:8d} {entry['active'] / entry['cycles']:8.4f}")
    for (kind, name, port), entry in sorted(entries.items()):
        if kind == "gate" and "coefficient_bank" not in name:
            print(f"{name + ' open':44s} {entry['active']:8d} {entry['active'] / entry['cycles']:8.4f}")
    banks = [entry for (kind, name, port), entry in entries.items() if kind == "gate" and "coefficient_bank" in name]
    if banks:
        mean = sum(entry["active"] / entry["cycles"] for entry in banks) / len(banks)
        print(f"{f'coefficient word gates ({len(banks)}), mean open':44s} {'':8s} {mean:8.4f}")
    print()
    print(f"{'SRAM':44s} {'Port':>4s} {'Enabled':>8s} {'Reads':>8s} {'Writes':>8s} {'Read':>7s} {'Write':>7s}")
    for (kind, name, port), entry in sorted(entries.items()):
        if kind != "macro":
            continue
        states = entry["states"]
        enabled = sum(states[4:])
        total = entry["cycles"]
        print(f"{name.removesuffix('.u_macro'):44s} {port:>4s} {enabled / total:8.4f} {states[READ]:8d} "
              f"{states[WRITE]:8d} {states[READ] / total:7.4f} {states[WRITE] / total:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# The timer weighs each clock-pin energy of a macro by the probability of its when condition, taken from each
# pin's own duty as if the pins were independent. The wrappers tie the enables together, so the true probability
# of a state follows from one or two duties.

import argparse
import re
import sys

# how each wrapper ties the enables of one port, as the true probability of (MEN, WEN, REN)
TIES = {
    # single port: REN = ~WEN, and WEN only with MEN
    "single": lambda men, wen, ren: {(1, 1, 0): wen, (1, 0, 1): men - wen, (0, 0, 1): 1.0 - men},
    # two-port read port: MEN = REN, WEN = 0
    "read": lambda men, wen, ren: {(1, 0, 1): men, (0, 0, 0): 1.0 - men},
    # two-port write port: MEN = WEN, REN = 0
    "write": lambda men, wen, ren: {(1, 1, 0): men, (0, 0, 0): 1.0 - men},
}

PORTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": [("A", "single")],
    "RM_IHPSG13_1P_256x16_c2_bm_bist": [("A", "single")],
    "RM_IHPSG13_2P_512x32_c2_bm_bist": [("A", "read"), ("B", "write")],
}

TOLERANCE = 1e-3


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        # the pins' values end where the file starts to apply them
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:80]}")
        name = match.group(1).replace("\\[", "[").replace("\\]", "]")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_clock_energy(path, port):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    match = re.search(r"pin\s*\(\s*" + port + r"_CLK\s*\)\s*\{", text)
    if not match:
        fail(f"{path}: no pin {port}_CLK")
    depth = 0
    for end in range(match.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[match.end():end]
    energy = {}
    group = re.compile(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)')
    for when, value in group.findall(block):
        state = []
        for signal in ("MEN", "WEN", "REN"):
            term = re.search(r"(!?)\s*" + port + "_" + signal + r"\b", when)
            if not term:
                fail(f"{path}: {port}_CLK condition '{when}' does not name {port}_{signal}")
            state.append(0 if term.group(1) else 1)
        energy[tuple(state)] = float(value)
    if not energy:
        fail(f"{path}: no clock energy by state for {port}_CLK")
    return energy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True)
    parser.add_argument("--lib", action="append", required=True, help="typical Liberty of each macro")
    parser.add_argument("--instances", required=True, help="the sign-off's instance power table")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    libs = {}
    for path in args.lib:
        for cell in PORTS:
            if cell in path:
                libs[cell] = path
    for cell in PORTS:
        if cell not in libs:
            fail(f"no Liberty for {cell}")

    instances = {}
    try:
        for line in open(args.instances).read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{args.instances}: line not understood: {line[:80]}")
            if fields[1] in PORTS:
                instances[fields[0]] = (fields[1], float(fields[5]))
    except OSError as error:
        fail(f"can't read {args.instances}: {error.strerror}")
    if not instances:
        fail(f"{args.instances}: no macro")

    rows = {}
    for instance, (cell, timer_total) in sorted(instances.items()):
        for port, tie in PORTS[cell]:
            energy = read_clock_energy(libs[cell], port)
            duty = {}
            for signal in ("MEN", "WEN", "REN", "CLK"):
                pin = f"{instance}.{port}_{signal}"
                if pin not in activity:
                    fail(f"no activity for pin {pin}")
                duty[signal] = activity[pin]
            frequency = duty["CLK"][0] / 2.0
            men, wen, ren = duty["MEN"][1], duty["WEN"][1], duty["REN"][1]
            if tie == "single" and (abs(ren + wen - 1.0) > TOLERANCE or wen > men + TOLERANCE):
                fail(f"{instance} port {port}: duties MEN {men:.4f} WEN {wen:.4f} REN {ren:.4f} break the single-port tie")
            if tie == "read" and (abs(men - ren) > TOLERANCE or wen > TOLERANCE):
                fail(f"{instance} port {port}: duties MEN {men:.4f} WEN {wen:.4f} REN {ren:.4f} break the read-port tie")
            if tie == "write" and (abs(men - wen) > TOLERANCE or ren > TOLERANCE):
                fail(f"{instance} port {port}: duties MEN {men:.4f} WEN {wen:.4f} REN {ren:.4f} break the write-port tie")
            true_share = TIES[tie](men, wen, ren)
            independent = 0.0
            true = 0.0
            for state, value in energy.items():
                p = 1.0
                for bit, signal_duty in zip(state, (men, wen, ren)):
                    p *= signal_duty if bit else 1.0 - signal_duty
                independent += p * value
                true += true_share.get(state, 0.0) * value
            # pJ per cycle times cycles per second, in mW
            timer_mw = independent * frequency * 1e-9
            true_mw = true * frequency * 1e-9
            key = (cell, port)
            row = rows.setdefault(key, {"count": 0, "men": 0.0, "timer": 0.0, "true": 0.0, "total": 0.0,
                                        "frequency": frequency})
            row["count"] += 1
            row["men"] += men
            row["timer"] += timer_mw
            row["true"] += true_mw
            row["total"] += timer_total * 1e3 if port == PORTS[cell][0][0] else 0.0

    print("macro port count  MEN duty  timer's clock-pin mW  wrappers' clock-pin mW  missing mW  timer's macro total mW")
    missing = 0.0
    for (cell, port), row in sorted(rows.items()):
        count = row["count"]
        gap = row["true"] - row["timer"]
        missing += gap
        print(f"{cell} {port} {count} {row['men'] / count:.4f} {row['timer']:.3f} {row['true']:.3f} {gap:.3f} "
              f"{row['total']:.3f}")
    print(f"missing in all: {missing:.3f} mW")


if __name__ == "__main__":
    main()

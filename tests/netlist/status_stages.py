#!/usr/bin/env python3
import argparse
import sys

from netlist_fault import FOLLOWED, OUTPUT_PINS, Netlist

STATUS = "u_register_bridge.u_sync_pix_reset.q"
# the status is also the pixel domain's release permit: besides the first fab_clk stage it may drive
# the D pin of the first flop of the pixel reset synchronizer, and nothing else
PERMIT = "u_reset_sync_pix.release_meta"
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}


def is_flop(netlist, name):
    _, pins = netlist.instances[name]
    return "CLK" in pins and "Q" in pins


def loads(netlist, net):
    # pins that read a net, through buffers, delay cells, inverters and assigns; scan pins aside
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += [target for target, driver in netlist.drivers.items() if driver == ("assign", net)]
        for name, (cell, pins) in netlist.instances.items():
            for pin, (pin_net, _, _) in pins.items():
                if pin_net != net or pin in OUTPUT_PINS or pin in SCAN_PINS:
                    continue
                if FOLLOWED.match(cell):
                    pending += [pins[out][0] for out in ("X", "Y") if out in pins]
                else:
                    found.append((name, pin))
    return found


def reset_sources(netlist, net):
    # ports and flops that reach a reset pin through logic
    found = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            found.add(net)
        elif isinstance(driver, tuple):
            pending.append(driver[1])
        elif is_flop(netlist, driver):
            found.add(driver)
        else:
            _, pins = netlist.instances[driver]
            pending += [pin_net for pin, (pin_net, _, _) in pins.items() if pin not in OUTPUT_PINS]
    return found


def next_stage(netlist, source, stage):
    _, pins = netlist.instances[source]
    readers = loads(netlist, pins["Q"][0])
    if stage == 1:
        permit = [(name, pin) for name, pin in readers
                  if name.split("$")[0] == PERMIT and pin == "D" and is_flop(netlist, name)]
        if len(permit) != 1:
            return None, f"{source} must drive the D pin of {PERMIT}, the pixel domain's release permit"
        readers = [reader for reader in readers if reader not in permit]
    if len(readers) != 1 or readers[0][1] != "D" or not is_flop(netlist, readers[0][0]):
        shown = ", ".join(f"{name}/{pin}" for name, pin in readers[:6])
        return None, f"{source} must drive the D pin of one flop alone, but drives {shown or 'nothing'}"
    flop = readers[0][0]
    _, pins = netlist.instances[flop]
    if pins["CLK"][0] != "fab_clk":
        return None, f"stage {stage} ({flop}) is clocked by {pins['CLK'][0]}, not fab_clk"
    for pin in sorted(RESET_PINS & set(pins)):
        pixel = sorted(name for name in reset_sources(netlist, pins[pin][0])
                       if name == "pix_rst_n" or name.startswith("u_reset_sync_pix."))
        if pixel:
            return None, f"stage {stage} ({flop}) takes the pixel reset at {pin} from {pixel[0]}"
    return flop, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
    except OSError as error:
        print(f"ERROR {error}")
        return 2
    status = [name for name in netlist.instances if name.split("$")[0] == STATUS and is_flop(netlist, name)]
    if len(status) != 1:
        print(f"ERROR {len(status)} flops named {STATUS} in {args.netlist}")
        return 2

    # from the status flop through two fab_clk flops in a row
    flop = status[0]
    for stage in (1, 2):
        flop, problem = next_stage(netlist, flop, stage)
        if problem:
            print(f"FAIL {problem}")
            return 1
        print(f"stage {stage}: {flop}")
    print("PASS the pixel-reset status passes two fab_clk flops that the pixel reset does not reach, "
          f"and drives {PERMIT} as the pixel domain's release permit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

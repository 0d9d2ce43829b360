#!/usr/bin/env python3
import argparse
import math
import sys

MODES = ["func", "shift"]
SLACKS = [("setup_wns_ns", "setup, slow corner"), ("hold_wns_ns", "hold, fast corner")]

# the timer reports a slack near 1e30 where no path is timed
NO_PATH_NS = 1e6


def read_figures(path, faults):
    try:
        with open(path, encoding="utf-8") as report:
            lines = report.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        faults.append(f"{path}: {error}")
        return None
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            faults.append(f"{path}:{number}: unparsed line: {line.strip()}")
        elif fields[0] in figures:
            faults.append(f"{path}:{number}: {fields[0]} given twice")
        else:
            figures[fields[0]] = fields[1]

    # A failed extraction leaves timing on placement estimates, which see no fill.
    if figures.get("extraction_faults") is None:
        faults.append(f"{path}: no extraction_faults")
    elif figures["extraction_faults"] != "0":
        faults.append(f"{path}: extraction_faults {figures['extraction_faults']}, so the slack is not extracted")
    return figures


def read_slack(figures, key, path, faults):
    if figures is None:
        return None
    if key not in figures:
        faults.append(f"{path}: no {key}")
        return None
    try:
        value = float(figures[key])
    except ValueError:
        value = math.nan
    if not math.isfinite(value) or abs(value) > NO_PATH_NS:
        faults.append(f"{path}: {key} {figures[key]} is not a slack")
        return None
    return value


def show(value):
    return "missing" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Judges the flow's timing of a design with its metal fill.")
    for mode in MODES:
        parser.add_argument(f"--{mode}", nargs=2, required=True, metavar=("WITHOUT_FILL", "WITH_FILL"),
                            help=f"timing figures of the {mode} mode")
    args = parser.parse_args()
    faults = []

    rows = []
    for mode in MODES:
        without_path, with_path = getattr(args, mode)
        without_figures = read_figures(without_path, faults)
        with_figures = read_figures(with_path, faults)
        for key, check in SLACKS:
            without = read_slack(without_figures, key, without_path, faults)
            filled = read_slack(with_figures, key, with_path, faults)
            change = None if without is None or filled is None else filled - without
            rows.append([mode, check, show(without), show(filled), show(change)])
            if filled is not None and filled < 0:
                faults.append(f"{mode} {check}: {filled:.3f} ns with fill")

    header = ["mode", "slack (ns)", "without fill", "with fill", "change"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        print("  ".join(cells))

    for fault in faults:
        print(f"FAIL {fault}")
    print("FILL TIMING " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

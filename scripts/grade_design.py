"""Design description of a speed grade: the base's design.json with the pixel clock's period, the bench's
clock and the flow's constraints of the grade."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--period", type=float, required=True, help="pixel clock period, ns")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "pix_clk"]
    if len(clocks) != 1:
        raise SystemExit("no single pix_clk in " + args.design)
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        raise SystemExit("bench runs missing or already clocked in " + args.design)
    design["bench"]["plusargs"] = [f"{run} +period_ns={args.period}" for run in runs]
    design["flow"]["sdc"] = [args.sdc]

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()

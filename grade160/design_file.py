#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# design_file.py    Design file of the 160 MHz grade
# ---------------------------------------------------------------------------

# The grade is the patched copy's design with clk_core at the grade's
# period, laid out with the grade's flow settings and constraints.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--config", required=True, help="flow settings of the grade")
    parser.add_argument("--sdc", required=True, help="flow constraints of the grade")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("design_file: FAIL, clk_core is not the design's first and only core clock")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"] = {"config": args.config, "sdc": [args.sdc]}

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()

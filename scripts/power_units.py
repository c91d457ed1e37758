#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_units.py    Power of a sign-off run by unit and class
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict

CLASSES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw")

# Cells that the flow adds under names of its own, by name
FLOW_GROUPS = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clk_core_trunk_buf_|clk_ring_|clk_test_|cts_)")),
    ("spare cells", re.compile(r"^spare_")),
    ("physical cells", re.compile(r"^(FILLER_|TAP_|ANTENNA_|PHY_|decap_|fill_)")),
    ("repair buffers", re.compile(r"^(rebuffer|hold|load_slew|max_|split|wire|input|output|place|buffer|clone|port_)")),
    ("scan buffers", re.compile(r"^scan_")),
)
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
GATE = re.compile(r"^sg13g2_slgcp")


def fail(message):
    sys.exit(f"power_units: FAIL, {message}")


def unit_of(name):
    """Unit of a hierarchical instance name, or None for a flat name."""
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("gen_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def group_of(name, cell):
    if GATE.match(cell):
        return "clock gates"
    for group, pattern in FLOW_GROUPS:
        if pattern.match(name):
            return group
    unit = unit_of(name)
    if unit is not None:
        return unit
    if name.startswith("_") or re.match(r"^[a-z0-9]*_\d+_?$", name):
        return "synthesized logic, no unit in its name"
    return "other top-level cells"


def read_activity(path):
    """Toggle rate of every clock pin (CLK) in the activity file."""
    rates = {}
    clock_rate = None
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            # The values end where the file's own code to apply them starts
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line.strip())
            if not match:
                fail(f"unparsed line in {path}: {line.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            if name == "clk_core":
                clock_rate = float(match.group(2))
            elif name.endswith(".CLK"):
                rates[name[:-4]] = float(match.group(2))
    if not clock_rate:
        fail(f"no clk_core activity in {path}")
    return rates, clock_rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run with its power item")
    parser.add_argument("--label", default="")
    parser.add_argument("--tsv", help="write the table here as well")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"no report.json in {args.run}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in CLASSES if name not in figures]
    if missing:
        fail(f"{args.run}/report.json has no {', '.join(missing)}")
    rates, clock_rate = read_activity(f"{args.run}/activity/activity.tcl")

    power = defaultdict(float)
    cells = defaultdict(int)
    flops = defaultdict(int)
    every_edge = defaultdict(int)
    total = 0.0
    rows = 0
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"unexpected header in {args.run}/power/instances.tsv: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line in instances.tsv: {line.strip()[:80]}")
            name, cell, watts = fields[0], fields[1], float(fields[-1])
            group = group_of(name, cell)
            power[group] += watts * 1000.0
            cells[group] += 1
            total += watts * 1000.0
            rows += 1
            if FLOP.match(cell):
                flops[group] += 1
                rate = rates.get(name)
                if rate is None:
                    fail(f"no clock activity for the flip-flop {name}")
                if rate >= 0.99 * clock_rate:
                    every_edge[group] += 1

    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"] + 0.01:
        fail(f"instances sum to {total:.3f} mW against power_mw {figures['power_mw']:.3f}")

    label = f" {args.label}" if args.label else ""
    print(f"power_units{label}: " + ", ".join(f"{name} {figures[name]:.3f}" for name in CLASSES)
          + f", window {figures.get('workload_ns', 0):.1f} ns")
    lines = [f"{'group':<44} {'cells':>7} {'flops':>6} {'every edge':>10} {'mW':>8}"]
    for group in sorted(power, key=lambda g: -power[g]):
        lines.append(f"{group:<44} {cells[group]:>7} {flops[group]:>6} {every_edge[group]:>10} {power[group]:>8.3f}")
    lines.append(f"{'total':<44} {rows:>7} {sum(flops.values()):>6} {sum(every_edge.values()):>10} {total:>8.3f}")
    print("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("group\tcells\tflops\tevery_edge\tmw\n")
            for group in sorted(power, key=lambda g: -power[g]):
                out.write(f"{group}\t{cells[group]}\t{flops[group]}\t{every_edge[group]}\t{power[group]:.4f}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py    Worst paths of a sign-off run by unit
# ---------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys

MODES = ("func", "bist", "shift", "capture")
CHECKS = (("setup", "slow", "setup.rpt"), ("hold", "fast", "hold.rpt"))
COUNT = 5

# Instance prefixes of the units, longest match first
UNITS = (
    ("u_converter", "converter and tables"),
    ("gen_engine[0]", "engine 0"),
    ("gen_engine[1]", "engine 1"),
    ("u_solver", "solver"),
    ("u_sequencer", "sequencer"),
    ("u_segment_output", "output"),
    ("u_seed_queue", "seed queue"),
    ("u_ring_node", "ring"),
    ("u_ring_bridge", "ring"),
    ("u_config", "ring"),
    ("u_mbist", "BIST"),
)
TOP_LEVEL = "clock, reset and scan"
PORT = "port"


def unit_of(name, description):
    if description.startswith("input port") or description.startswith("output port"):
        return PORT
    for prefix, unit in UNITS:
        if name.startswith(prefix + "."):
            return unit
    return TOP_LEVEL


# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------

def read_paths(path):
    """Paths of a full report, as (slack, group, start, end, units)."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    paths = []
    current = None
    for number, line in enumerate(lines):
        match = re.match(r"^(Startpoint|Endpoint): (\S+)\s*(.*)$", line)
        if match:
            word, name, rest = match.groups()
            if not rest and number + 1 < len(lines) and lines[number + 1].startswith(" "):
                rest = lines[number + 1].strip()
            description = rest.strip("()")
            if word == "Startpoint":
                if current is not None:
                    raise ValueError(f"{path}:{number + 1}: a path without a slack line")
                current = {"start": name, "start_unit": unit_of(name, description)}
            else:
                current["end"] = name
                current["end_unit"] = unit_of(name, description)
            continue
        match = re.match(r"^Path Group: (.+)$", line)
        if match and current is not None:
            current["group"] = match.group(1)
            continue
        match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if current is None or "end" not in current or "group" not in current:
                raise ValueError(f"{path}:{number + 1}: a slack line outside a whole path")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise ValueError(f"{path}: the last path has no slack line")
    return paths


def corner_folder(run, mode, role):
    found = sorted(glob.glob(os.path.join(run, "timing", mode, role + "_*")))
    if len(found) != 1:
        raise ValueError(f"{run}/timing/{mode}: expected one {role} corner, found {len(found)}")
    return found[0]


def signoff_figure(report, check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    figures = report["checks"]["slack"]["figures"]
    if key not in figures:
        raise ValueError(f"report.json: no slack figure {key}")
    return figures[key]["value"]


# ---------------------------------------------------------------------------
# Excerpt
# ---------------------------------------------------------------------------

def unit_text(path):
    if path["start_unit"] == path["end_unit"]:
        return path["start_unit"]
    return f"{path['start_unit']} to {path['end_unit']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, such as R04")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.signoff, "report.json")) as handle:
        report = json.load(handle)

    rows = []
    verdicts = []
    failed = False
    for mode in MODES:
        for check, role, report_name in CHECKS:
            folder = corner_folder(args.signoff, mode, role)
            corner = os.path.basename(folder)
            paths = sorted(read_paths(os.path.join(folder, report_name)), key=lambda path: path["slack"])
            if len(paths) < COUNT:
                verdicts.append(f"FAIL {mode} {check}: {len(paths)} paths in {report_name}, {COUNT} needed")
                failed = True
            figure = signoff_figure(report, check, mode, corner)
            if not paths or abs(paths[0]["slack"] - figure) > 0.00051:
                worst = f"{paths[0]['slack']:.4f}" if paths else "none"
                verdicts.append(f"FAIL {mode} {check}: worst path {worst} ns, sign-off figure {figure:.4f} ns")
                failed = True
            for path in paths[:COUNT]:
                rows.append((mode, check, corner, path))

    width_start = max(len(row[3]["start"]) for row in rows)
    width_unit = max(len(unit_text(row[3])) for row in rows)
    lines = [
        f"Generated by scripts/worst_paths.py (make worst-paths) from the sign-off run {args.run}; do not edit.",
        "",
        "The five worst setup paths of each mode at the slow corner and the five worst hold paths at the",
        "fast corner, one path per endpoint, from the run's timing/MODE/CORNER/setup.rpt and hold.rpt.",
        "Those reports hold the five worst paths of every path group, so the worst five of a mode are among",
        "them. The worst path of each mode and check equals the slack figure of the run's report.json.",
        "A unit is given by the instance prefix, or as 'start to end' where the two differ. Ports are",
        "'port', and cells outside the units (clock and reset logic, scan, antenna diodes) are",
        f"'{TOP_LEVEL}'.",
        "",
        f"{'Mode':<8} {'Check':<5} {'Corner':<16} {'Slack ns':>8}  {'Unit':<{width_unit}}  "
        f"{'Startpoint':<{width_start}}  Endpoint",
    ]
    previous = None
    for mode, check, corner, path in rows:
        if previous is not None and previous != (mode, check):
            lines.append("")
        previous = (mode, check)
        lines.append(f"{mode:<8} {check:<5} {corner:<16} {path['slack']:8.4f}  {unit_text(path):<{width_unit}}  "
                     f"{path['start']:<{width_start}}  {path['end']}")

    if failed:
        for verdict in verdicts:
            print(f"worst_paths: {verdict}")
        print(f"worst_paths: FAIL, {args.output} not written")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"worst_paths: PASS, {len(rows)} paths of {len(MODES)} modes from {args.signoff} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

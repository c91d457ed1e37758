#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_readback.py    Port slack of the Liberty views against sign-off
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# A view that reproduces the sign-off's port figures does so within the
# tolerance below, both ways. It is a little over half the smallest port hold
# slack of sign-off, so that a larger error cannot hide a hold miss. The
# views' extraction is not sign-off's, and the view's arcs are read at lumped
# pin loads, so a few tens of picoseconds remain.
TOLERANCE_NS = 0.05

CLOCKS = ("clk_core", "clk_ring")
GROUPS = {
    "hit_in": ("hit_valid", "hit_data"),
    "seed_in": ("seed_valid", "seed_data"),
    "seg_ready": ("seg_ready",),
    "ring_in": ("ring_in_valid", "ring_in_data"),
    "scan_in": ("scan_in",),
    "ready_out": ("hit_ready", "seed_ready"),
    "seg_out": ("seg_valid", "seg_data"),
    "ring_out": ("ring_out_valid", "ring_out_data"),
    "scan_out": ("scan_out",),
}
UNCONSTRAINED_NS = 1e10


def fail(text):
    print(f"liberty-readback: FAIL, {text}")
    sys.exit(1)


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for group, members in GROUPS.items():
        if base in members:
            return group
    return None


def corner_folder(mode_dir, corner):
    folders = sorted(p for p in mode_dir.glob(f"{corner}_*") if p.is_dir())
    if len(folders) != 1:
        fail(f"{mode_dir} holds {len(folders)} folders of corner {corner}")
    return folders[0]


# ---------------------------------------------------------------------------
# Sign-off figures
# ---------------------------------------------------------------------------

def signoff_ports(tsv):
    """Worst setup and hold slack of each port group, from the sign-off's
    slack rows of one mode and corner (inputs by startpoint, outputs by
    endpoint), and the ports that those rows name for each group and check.
    The rows give one path per endpoint, so a port whose every endpoint has
    a worse path from elsewhere is named by no row."""
    worst = {}
    named = {}
    rows = 0
    with open(tsv, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                fail(f"{tsv}: slack row of {len(row)} fields: {row}")
            kind, endpoint, startpoint = row[2], row[5], row[6]
            try:
                slack = float(row[4])
            except ValueError:
                fail(f"{tsv}: slack {row[4]!r} is no number")
            if kind in ("setup", "hold"):
                port, check = startpoint, kind
            elif kind in ("output setup", "output hold"):
                port, check = endpoint, kind.split()[1]
            else:
                continue
            group = group_of(port)
            rows += 1
            if group:
                named.setdefault((group, check), set()).add(port)
                if (group, check) not in worst or slack < worst[(group, check)]:
                    worst[(group, check)] = slack
    if not rows:
        fail(f"{tsv} holds no slack rows")
    return worst, named


# ---------------------------------------------------------------------------
# Harness
# ---------------------------------------------------------------------------

def run_harness(corner, cell_lib, view, means, work):
    harness = work / f"harness_{corner}.v"
    result = work / f"slack_{corner}.tsv"
    log = work / f"sta_{corner}.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ, CORNER=corner, CELL_LIB=str(cell_lib), MODEL_LIB=str(view),
               HARNESS=str(harness), RESULT=str(result))
    for clock in CLOCKS:
        env[f"REF_{clock}"] = repr(means[clock])
    script = Path(__file__).with_name("liberty_readback.tcl")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sta", "-no_splash", "-exit", str(script)], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail(f"{corner}: the harness timed out, see {log}")
    text = log.read_text()
    if status != 0 or "readback: FAIL" in text or not result.exists():
        print(text[-2000:])
        fail(f"{corner}: the harness did not finish (exit {status}), see {log}")

    ports = {}
    with open(result, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                ports[row["port"]] = (row["group"], float(row["setup_ns"]), float(row["hold_ns"]))
            except (KeyError, ValueError):
                fail(f"{result}: row {row} cannot be read")
    return ports


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--cell-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    cell_libs = dict(item.split("=", 1) for item in args.cell_lib)
    views = dict(item.split("=", 1) for item in args.view)
    report = args.signoff / "report.json"
    if not report.exists():
        fail(f"no sign-off report at {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    args.work.mkdir(parents=True, exist_ok=True)

    lines = []
    failures = []
    masked = []
    for corner in args.corners:
        for name, table in (("cell library", cell_libs), ("view", views)):
            if corner not in table or not Path(table[corner]).exists():
                fail(f"{corner}: no {name} given or found")
        folder = corner_folder(args.signoff / "timing" / args.mode, corner)
        means = {}
        for clock in CLOCKS:
            key = f"clock_arrival_{clock}_{args.mode}_{folder.name}_ns"
            if key not in figures:
                fail(f"{report} has no figure {key}")
            means[clock] = float(figures[key])

        signoff, named = signoff_ports(folder / "sta.tsv")
        ports = run_harness(corner, cell_libs[corner], views[corner], means, args.work)

        # A port that no sign-off row names has no sign-off figure, so its
        # view slack is listed and left out of its group's comparison
        harness = {}
        for port, (group, setup, hold) in sorted(ports.items()):
            for check, slack in (("setup", setup), ("hold", hold)):
                if not math.isfinite(slack) or abs(slack) >= UNCONSTRAINED_NS:
                    failures.append(f"{corner} {port}: no {check} check in the view")
                    continue
                if port not in named.get((group, check), set()):
                    masked.append(f"{corner} {port} {check} {slack:+.3f} ns")
                    continue
                if (group, check) not in harness or slack < harness[(group, check)]:
                    harness[(group, check)] = slack
        for group in GROUPS:
            if not any(ports_group == group for ports_group, _, _ in ports.values()):
                failures.append(f"{corner} {group}: no port of the group in the view")

        for group in GROUPS:
            for check in ("setup", "hold"):
                if (group, check) not in signoff:
                    failures.append(f"{corner} {group} {check}: no sign-off figure")
                    continue
                if (group, check) not in harness:
                    continue
                ours, theirs = harness[(group, check)], signoff[(group, check)]
                difference = ours - theirs
                good = abs(difference) <= TOLERANCE_NS
                verdict = "ok" if good else "OUT"
                if not good:
                    failures.append(f"{corner} {group} {check}: {ours:+.3f} ns against {theirs:+.3f} ns")
                lines.append(f"{corner:5} {group:10} {check:6} {ours:9.3f} {theirs:9.3f} {difference:+8.3f}"
                             f"   -{TOLERANCE_NS:.3f} to +{TOLERANCE_NS:.3f}  {verdict}")

    print(f"liberty-readback: view slack against sign-off, mode {args.mode}, run folder {args.signoff}")
    print(f"{'corner':5} {'group':10} {'check':6} {'view':>9} {'sign-off':>9} {'diff':>8}   window           verdict")
    for line in lines:
        print(line)
    for text in masked:
        print(f"liberty-readback: not compared, no sign-off path from or to the port: {text}")
    if failures:
        for text in failures:
            print(f"liberty-readback: out: {text}")
        print(f"liberty-readback: FAIL, {len(failures)} figures out of their window")
        sys.exit(1)
    print(f"liberty-readback: PASS, {len(lines)} figures within their window, {len(masked)} port figures not compared")


if __name__ == "__main__":
    main()

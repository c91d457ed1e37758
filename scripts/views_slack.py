#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_slack.py    Hand-off timing against the sign-off's slack
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

# Setup is compared at the slow corner and hold at the fast one
CHECKS = (("setup", "slow"), ("hold", "fast"))
LIMIT_SHARE = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--name", default="check-views-timing")
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("logs", nargs="+", help="logs of scripts/views_timing.tcl")
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["checks"]["slack"]["figures"]
    period = figures["period_ns"]["value"]
    limit = LIMIT_SHARE * period

    measured = {}
    for log in args.logs:
        with open(log) as handle:
            text = handle.read()
        match = re.search(r"^views_timing: mode (\S+) corner (\S+) setup (\S+) hold (\S+) "
                          r"unannotated (\d+) partial (\d+)$", text, re.M)
        if match:
            mode, corner, setup, hold, unannotated, partial = match.groups()
            measured[mode, corner] = {"setup": float(setup), "hold": float(hold),
                                      "unannotated": int(unannotated), "partial": int(partial)}

    failed = 0
    modes = args.modes.split()
    for mode in modes:
        for check, role in CHECKS:
            keys = [key for key in figures if re.fullmatch(rf"{check}_slack_{mode}_{role}_\S+_ns", key)]
            if len(keys) != 1:
                print(f"{args.name}: FAIL {mode} {check} {role}: the sign-off report has {len(keys)} such figures")
                failed += 1
                continue
            expected = figures[keys[0]]["value"]
            if (mode, role) not in measured:
                print(f"{args.name}: FAIL {mode} {check} {role}: no result from the timing session")
                failed += 1
                continue
            result = measured[mode, role]
            gap = result[check] - expected
            ok = abs(gap) <= limit and result["unannotated"] == 0 and result["partial"] == 0
            failed += not ok
            print(f"{args.name}: {'PASS' if ok else 'FAIL'} {mode:<8} {check:<5} {role}: {result[check]:.4f} ns, "
                  f"sign-off {expected:.4f} ns, off by {gap:+.4f} ns (limit {limit:.4f} ns), "
                  f"{result['unannotated']} unannotated and {result['partial']} partly annotated drivers")
    print(f"{args.name}: {'FAIL' if failed else 'PASS'}, {failed} of {2 * len(modes)} comparisons failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

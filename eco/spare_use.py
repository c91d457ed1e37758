#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_use.py    Spare cells used by a metal-only change
# ---------------------------------------------------------------------------

# A spare is used when any of its pins has left the tie nets of the spares.
# Every cell of the base, fill included, must stay in the changed layout
# with the same master, place and orientation, and no cell may be added.

import argparse
import fnmatch
import re
import sys
from collections import Counter


def read_def(path):
    """Components as {name: (master, x, y, orient)} and the net of each pin of the spares."""
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_use: FAIL {path} has no COMPONENTS section")
    components = {}
    for statement in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = (master,) + (place.groups() if place else (None, None, None))

    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_use: FAIL {path} has no NETS section")
    pins = {}
    for statement in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance.startswith("spare_"):
                pins[(instance, pin)] = net
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--ties", default="spare_*_low*")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base, base_pins = read_def(options.base)
    changed, changed_pins = read_def(options.changed)
    lines = []
    failures = []

    # Cells of the base layers
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    resized = sorted(name for name in set(base) & set(changed) if base[name][0] != changed[name][0])
    moved = sorted(name for name in set(base) & set(changed) if base[name][1:] != changed[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} cells {label}, such as {', '.join(names[:3])}")
        lines.append(f"spare_use: cells {label}: {len(names)}")

    # Spares whose pins left the tie nets
    spares = sorted(name for name in base if fnmatch.fnmatchcase(name, options.spares))
    if not spares:
        failures.append(f"the base has no spare cells named {options.spares}")
    used = {}
    for name in spares:
        if name not in changed:
            continue
        left = []
        for (instance, pin), net in changed_pins.items():
            if instance != name:
                continue
            before = base_pins.get((instance, pin))
            if before is not None and not fnmatch.fnmatchcase(before, options.ties):
                continue
            if not fnmatch.fnmatchcase(net, options.ties):
                left.append(f"{pin} on {net}")
        if left:
            used[name] = left
    kinds = Counter(base[name][0] for name in used)
    for name, pins in sorted(used.items()):
        lines.append(f"spare_use: used {name} ({base[name][0]}): {', '.join(pins)}")
    lines.append(f"spare_use: {len(used)} of {len(spares)} spare cells used"
                 + (f": {', '.join(f'{count} {master}' for master, count in sorted(kinds.items()))}" if kinds else ""))

    for failure in failures:
        lines.append(f"spare_use: FAIL {failure}")
    lines.append(f"spare_use: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

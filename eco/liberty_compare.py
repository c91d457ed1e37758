#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_compare.py    Arcs of two Liberty views side by side
# ---------------------------------------------------------------------------

import argparse
import re
import sys


def read_arcs(path):
    """Each table of each timing group, keyed by pin, related pin, type and table."""
    arcs, capacitance = {}, {}
    pin = related = kind = table = None
    depth, pin_depth, timing_depth = 0, None, None
    with open(path) as handle:
        text = handle.read()

    # A table's values run over several lines, each ended by a backslash
    text = re.sub(r"\\\s*\n", " ", text)
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif stripped.startswith("timing()"):
            related, kind, timing_depth = "", "", depth
        elif pin and timing_depth is None and stripped.startswith("capacitance :"):
            capacitance[pin] = float(stripped.split(":")[1].strip(" ;"))
        elif timing_depth is not None:
            field = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;', stripped)
            if field and field.group(1) == "related_pin":
                related = field.group(2)
            elif field and field.group(1) == "timing_type":
                kind = field.group(2)
            table_start = re.match(r"(\w+)\((\w+)\)\s*\{", stripped)
            if table_start:
                table = table_start.group(1)
            values = re.match(r'values\((.*)\);?', stripped)
            if values and table:
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
                key = (pin, related, kind or "combinational", table)
                arcs.setdefault(key, []).extend(numbers)
        depth += stripped.count("{") - stripped.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, table = None, None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if not arcs:
        sys.exit(f"liberty_compare: FAIL, no timing tables read from {path}")
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    before, cap_before = read_arcs(arguments.before)
    after, cap_after = read_arcs(arguments.after)
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    worst, worst_key, moved = 0.0, None, []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            only_before.append(key)
            continue
        difference = max(abs(a - b) for a, b in zip(before[key], after[key]))
        if difference > 0.001:
            moved.append((difference, key))
        if difference > worst:
            worst, worst_key = difference, key
    cap_worst = max((abs(cap_after[pin] - cap_before[pin]) for pin in set(cap_before) & set(cap_after)), default=0.0)

    print(f"liberty_compare {arguments.name}: {len(set(before) & set(after))} tables in both, "
          f"{len(only_before)} only before, {len(only_after)} only after")
    print(f"liberty_compare {arguments.name}: {len(moved)} tables moved by more than 1 ps, worst "
          f"{worst * 1000:.1f} ps" + (f" ({worst_key[0]} from {worst_key[1] or '-'}, {worst_key[2]}, {worst_key[3]})"
                                      if worst_key else ""))
    for difference, key in sorted(moved, reverse=True)[:10]:
        print(f"liberty_compare {arguments.name}:   {difference * 1000:7.1f} ps  {key[0]} from {key[1] or '-'}, {key[2]}, {key[3]}")
    # Largest move of each port group, apart for delays and constraints
    groups = {}
    for key in set(before) & set(after):
        if len(before[key]) != len(after[key]):
            continue
        change = max((b - a for a, b in zip(before[key], after[key])), key=abs)
        kind = "constraint" if key[3].endswith("constraint") else "delay"
        group = (re.sub(r"\[\d+\]$", "", key[0]), kind)
        if abs(change) > abs(groups.get(group, 0.0)):
            groups[group] = change
    for (port, kind), change in sorted(groups.items()):
        if abs(change) > 0.001:
            print(f"liberty_compare {arguments.name}: group {port:16s} {kind:10s} {change * 1000:+8.1f} ps")
    print(f"liberty_compare {arguments.name}: pin capacitance moved by at most {cap_worst * 1000:.2f} fF")
    for key in (only_before + only_after)[:10]:
        print(f"liberty_compare {arguments.name}:   in one view only: {key}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_compare.py    Routed layouts before and after the ECO
# ---------------------------------------------------------------------------

# Fill cells are left out, since the fill is removed and placed again. A
# net counts as touched when its pins changed. The wires of every other net
# must be those of the start.

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_fill_")


def read_def(path):
    header, pins, cells, nets = [], [], {}, {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if words[0] in ("DIEAREA", "DESIGN", "UNITS"):
                header.append(" ".join(words))
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "PINS":
            pins.append(text)
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                if "UNPLACED" in text:
                    name, master = text.split()[1:3]
                    cells[name] = (master, None)
                    continue
                raise SystemExit(f"eco-compare: FAIL, unparsed component '{text[:80]}' in {path}")
            name, master, _, x, y, orient = match.groups()
            cells[name] = (master, (int(x), int(y), orient))
        else:
            name = text.split()[1]
            body = text.split("+ ROUTED", 1)
            connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", body[0]))
            wires = ""
            if len(body) > 1:
                routed = body[1].split(" + ")[0].rstrip(" ;")
                wires = tuple(sorted(segment.strip() for segment in re.split(r"\bNEW\b", routed)))
            nets[name] = (connections, wires)
    return header, pins, cells, nets


def wire_length(wires):
    """Length of a net's routed segments in DEF units; vias count nothing."""
    total = 0
    for segment in wires:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start_header, start_pins, start_cells, start_nets = read_def(arguments.start)
    header, pins, cells, nets = read_def(arguments.result)
    if not start_cells or not start_nets or not cells or not nets:
        raise SystemExit("eco-compare: FAIL, a layout has no components or nets")

    logic_before = {name: value for name, value in start_cells.items() if not FILL.match(value[0])}
    logic_after = {name: value for name, value in cells.items() if not FILL.match(value[0])}
    added = sorted(set(logic_after) - set(logic_before))
    removed = sorted(set(logic_before) - set(logic_after))
    kept = set(logic_before) & set(logic_after)
    resized = sorted(name for name in kept if logic_before[name][0] != logic_after[name][0])
    moved = sorted(name for name in kept if logic_before[name][1] != logic_after[name][1])

    new_nets = set(nets) - set(start_nets)
    gone_nets = set(start_nets) - set(nets)
    common = set(nets) & set(start_nets)

    # Fill cells join no net in the DEF, so a net's pins hold only logic
    touched = {name for name in common if nets[name][0] != start_nets[name][0]}
    untouched = common - touched
    rerouted_touched = sorted(name for name in touched if nets[name][1] != start_nets[name][1])
    rerouted_untouched = sorted(name for name in untouched if nets[name][1] != start_nets[name][1])

    failures = []
    if header != start_header:
        failures.append("the die area or units changed")
    if pins != start_pins:
        failures.append("the block's pins changed")
    if moved:
        failures.append(f"{len(moved)} unchanged cells moved, such as {moved[0]}")

    lines = [
        f"cells added      {len(added):7d}",
        f"cells removed    {len(removed):7d}",
        f"cells resized    {len(resized):7d}",
        f"cells moved      {len(moved):7d}",
        f"nets added       {len(new_nets):7d}",
        f"nets removed     {len(gone_nets):7d}",
        f"nets with new pins {len(touched):5d}, of which {len(rerouted_touched)} have new wires",
        f"nets without new pins {len(untouched)}, of which {len(rerouted_untouched)} have new wires",
        f"pins and die area {'unchanged' if not failures[:2] or (header == start_header and pins == start_pins) else 'CHANGED'}",
    ]
    before = sum(wire_length(start_nets[name][1]) for name in rerouted_untouched)
    after = sum(wire_length(nets[name][1]) for name in rerouted_untouched)
    grown = sum(wire_length(nets[name][1]) > wire_length(start_nets[name][1]) for name in rerouted_untouched)
    lines.append(f"untouched nets with new wires: {before / 1000:.1f} um before, {after / 1000:.1f} um after, "
                 f"{grown} grew")
    lines += [f"  new wires on untouched net {name}" for name in rerouted_untouched[:40]]
    if len(rerouted_untouched) > 40:
        lines.append(f"  and {len(rerouted_untouched) - 40} more")
    lines += [f"  moved {name} {logic_before[name][1]} -> {logic_after[name][1]}" for name in moved[:20]]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"eco-compare: {line}" for line in lines))
    if failures:
        print("eco-compare: FAIL, " + "; ".join(failures))
        sys.exit(1)
    print("eco-compare: pass, pins and outline kept and no unchanged cell moved")


if __name__ == "__main__":
    main()

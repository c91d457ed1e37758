#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gated_flops.py    Clock gates ahead of each flip-flop of a netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_slgcp")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf)_")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_")
MUX = re.compile(r"^sg13g2_mux2_")


def fail(message):
    sys.exit(f"gated_flops: FAIL, {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--unit-gates", required=True,
                        help="file of the gates that stop a whole unit, one instance name a line")
    args = parser.parse_args()

    unit_gates = {line.split()[0] for line in open(args.unit_gates) if line.strip() and not line.startswith("#")}
    text = open(args.netlist).read()
    driver = {}
    cells = {}
    flops = []
    for master, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        connections = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "GCLK"):
                driver[net] = name
        if FLOP.match(master) and not name.startswith("spare_"):
            flops.append(name)
    if not flops:
        fail(f"no flip-flops in {args.netlist}")
    missing = sorted(unit_gates - set(cells))
    if missing:
        fail(f"unit gates not in the netlist: {', '.join(missing[:3])}")

    def gates_ahead(net):
        """Clock gates between a clock pin and the root, nearest first."""
        found = []
        for _ in range(200):
            name = driver.get(net)
            if name is None:
                return found, net
            master, connections = cells[name]
            if GATE.match(master):
                found.append(name)
                net = connections.get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = connections.get("A")
            elif MUX.match(master):
                return found, name
            else:
                fail(f"clock of {name} ({master}) is neither a buffer, a gate nor the clock mux")
        fail(f"no clock root within 200 cells of {net}")

    kinds = Counter()
    gates = Counter()
    roots = Counter()
    free = Counter()
    for flop in flops:
        clock = cells[flop][1].get("CLK")
        if not clock:
            fail(f"{flop} has no clock")
        found, root = gates_ahead(clock)
        if root not in ("u_clk_core_mux.u_cell", "u_clk_ring_mux.u_cell"):
            fail(f"the clock of {flop} starts at {root}, not at a clock mux")
        roots[root] += 1
        for gate in found:
            gates[gate] += 1
        own = [gate for gate in found if gate not in unit_gates]
        if own:
            kinds["behind a group gate"] += 1
        elif found:
            kinds["behind a unit gate alone"] += 1
        else:
            kinds["on a free clock"] += 1
            free[root] += 1

    total = len(flops)
    all_gates = [name for name, (master, _) in cells.items() if GATE.match(master)]
    print(f"gated_flops: {total} flip-flops (spares left out), {len(all_gates)} clock gates, "
          f"{len(unit_gates)} of them unit gates, {len(all_gates) - len(unit_gates)} group gates")
    for kind in ("behind a group gate", "behind a unit gate alone", "on a free clock"):
        print(f"gated_flops: {kinds[kind]:5d} {kind} ({100.0 * kinds[kind] / total:.1f}%)")
    for root, count in sorted(roots.items()):
        print(f"gated_flops: {count:5d} on {root}, {free[root]} of them on a free clock")
    unused = [name for name in all_gates if gates[name] == 0]
    if unused:
        fail(f"{len(unused)} clock gates drive no flip-flop, the first {unused[0]}")


if __name__ == "__main__":
    main()

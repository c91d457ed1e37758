#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_check.py    Spares near the drop logic against its change
# ---------------------------------------------------------------------------

# Before the base is frozen, the change of release 1.4 must fit twice over
# into the spares near the logic that it changes. The spares of each type
# within the radius of an engine's drop net are counted, and the new drop
# is synthesized over the spare types with at most half of each type's
# count, so that the spares there hold the change at least twice over.

import argparse
import concurrent.futures
import itertools
import math
import re
import sys
from collections import Counter

import eco_netlist as netlists
import spare_map as mapping


def read_places(path):
    """Lower-left corner of each placed component of a DEF, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text[start:end]):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def budget_constraints(query, gates, types, budget):
    """The query with at most budget[type] gates of each type."""
    lines = []
    for number, kind in enumerate(types):
        most = budget.get(kind.name, 0)
        if most >= gates:
            continue
        for group in itertools.combinations(range(gates), most + 1):
            lines.append(f"(assert (not (and true {' '.join(f't{gate}_{number}' for gate in group)})))")
    return query.replace("(check-sat)", "\n".join(lines) + "\n(check-sat)")


def synthesize(words, target, types, budget, solver, most, seconds):
    rows, outputs = mapping.distinct_rows(words, target, mapping.VARIABLES)
    if rows is None:
        return None
    for gates in range(1, most + 1):
        query = mapping.smt_circuit(gates, types, len(words), list(enumerate(rows)), outputs)
        answer, true = mapping.solve(budget_constraints(query, gates, types, budget), solver, seconds, gates)
        if answer == "unsat":
            continue
        circuit = []
        for gate in range(gates):
            number = next(number for number in range(len(types)) if f"t{gate}_{number}" in true)
            picks = [next(source for source in range(len(words) + gate) if f"p{gate}_{position}_{source}" in true)
                     for position in range(len(types[number].inputs))]
            circuit.append((types[number], picks))
        return circuit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--radius", type=float, default=150.0)
    parser.add_argument("--solver", default="yices-smt2")
    parser.add_argument("--most-gates", type=int, default=6)
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = netlists.read_directions(arguments.lef)
    functions = netlists.read_functions(arguments.liberty)
    base = netlists.Netlist(arguments.netlist, directions)
    registers = base.registers()
    places = read_places(arguments.def_file)
    types = [mapping.GateType(name, master, directions) for name, master in mapping.SPARE_TYPES.items()]

    spares = {}
    for name, place in places.items():
        found = re.match(r"spare_\d+_([a-z0-9]+)$", name)
        if found and found.group(1) in mapping.SPARE_TYPES:
            spares[name] = (found.group(1), place)
    if not spares:
        sys.exit("spare_check: FAIL, the DEF has no spare cells")

    jobs = []
    lines = []
    for engine in range(mapping.ENGINES):
        _, _, cuts, mask = mapping.find_cut(base, functions, directions, registers, engine)
        root, positive, signals, words, target = cuts[0]
        driver = base.drivers[root][0].replace("\\", "")
        if driver not in places:
            sys.exit(f"spare_check: FAIL, the driver {driver} of {root} is not placed in the DEF")
        centre = places[driver]
        near = Counter(kind for kind, place in spares.values() if math.dist(place, centre) <= arguments.radius)
        budget = {kind: count // 2 for kind, count in near.items()}
        lines.append(f"spare_check: engine {engine}: drop net {root} driven by {driver} at "
                     f"({centre[0]:.1f}, {centre[1]:.1f}) um; spares within {arguments.radius:.0f} um: "
                     + ", ".join(f"{near[kind]} {kind}" for kind in mapping.SPARE_TYPES))
        jobs.append((engine, words, target, budget, mask))

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        circuits = list(pool.map(lambda job: synthesize(job[1], job[2], types, job[3], arguments.solver,
                                                        arguments.most_gates, arguments.seconds), jobs))

    failures = 0
    for (engine, words, target, budget, mask), circuit in zip(jobs, circuits):
        if circuit is None or mapping.evaluate(circuit, words, mask) != target:
            failures += 1
            lines.append(f"spare_check: FAIL engine {engine}: no circuit of at most {arguments.most_gates} gates "
                         f"within half of the spares near its drop net")
            continue
        used = Counter(kind.name for kind, _ in circuit)
        lines.append(f"spare_check: engine {engine}: {len(circuit)} gates ("
                     + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
                     + "), each type at most half of those near, so the spares there hold the change twice over")
    lines.append(f"spare_check: {'FAIL' if failures else 'PASS'}, {failures} of {len(jobs)} engines without room")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

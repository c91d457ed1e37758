#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_map.py    Drop floor of release 1.4 mapped onto spare gates
# ---------------------------------------------------------------------------

# Combinational nets of the flat netlist are anonymous, so the net that
# carries an engine's drop is found by its function: every pattern of the
# engine's mask, usable and worst_found registers is simulated through the
# gates that depend on them alone. The new drop is then built from nets of
# the old drop's own cone by an exact synthesis over the spares' gate types,
# checked on every pattern, and the registers behind it are proved equal to
# those of the resynthesized RTL.

import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from collections import Counter

import numpy

import eco_netlist as netlists

ENGINES = 2
VARIABLES = 17

# Spare types that may carry logic, by the name part of their instances;
# buf4 is kept for slew and hold repair and takes no part in the mapping
SPARE_TYPES = {
    "inv":   "sg13g2_inv_1",
    "nand2": "sg13g2_nand2_1",
    "nor2":  "sg13g2_nor2_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2":  "sg13g2_mux2_1",
    "xor2":  "sg13g2_xor2_1",
    "xnor2": "sg13g2_xnor2_1",
}
TIE_MASTER = "sg13g2_tielo"
TIE_NET    = "tie"


def fail(message):
    print(f"spare-map: FAIL, {message}")
    sys.exit(1)


def odb(name):
    return netlists.tcl_word(netlists.odb_name(name))


# ---------------------------------------------------------------------------
# Gate types
# ---------------------------------------------------------------------------

class GateType:
    """A spare master with its input pins, output pin and Liberty function."""

    def __init__(self, name, master, directions):
        self.name = name
        self.master = master
        outputs = [pin for pin, kind in directions[master].items() if kind == "OUTPUT"]
        if len(outputs) != 1 or (master, outputs[0]) not in netlists.FUNCTION_TEXT:
            fail(f"no single output with a function in the Liberty for {master}")
        self.output = outputs[0]
        self.text = netlists.FUNCTION_TEXT[(master, self.output)]
        self.inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", self.text)))
        self.smt = netlists.smt_function(self.text)
        self.code = compile(self.text.replace("!", "~").replace("*", "&").replace("+", "|"), master, "eval")

        # Pins that may swap without changing the function
        self.swaps = []
        for first in range(len(self.inputs)):
            for second in range(first + 1, len(self.inputs)):
                if all(self.evaluate(dict(zip(self.inputs, values)), 1)
                       == self.evaluate(self.swapped(dict(zip(self.inputs, values)), first, second), 1)
                       for values in numpy.ndindex(*([2] * len(self.inputs)))):
                    self.swaps.append((first, second))

    def swapped(self, values, first, second):
        values = dict(values)
        a, b = self.inputs[first], self.inputs[second]
        values[a], values[b] = values[b], values[a]
        return values

    def evaluate(self, values, mask):
        return eval(self.code, {}, {pin: int(value) for pin, value in values.items()}) & mask


# ---------------------------------------------------------------------------
# Engine cones
# ---------------------------------------------------------------------------

def engine_registers(engine):
    return ([f"u_sequencer.gen_control[{engine}].mask[{bit}]" for bit in range(8)]
            + [f"gen_engine[{engine}].u_engine.usable_q[{bit}]" for bit in range(8)]
            + [f"gen_engine[{engine}].u_engine.worst_found"])


def exhaustive(index, width):
    """Value of variable index over all 2**width patterns, pattern p at bit p."""
    period = 1 << (index + 1)
    run = ((1 << (1 << index)) - 1) << (1 << index)
    word = run
    while period < (1 << width):
        word |= word << period
        period <<= 1
    return word


def pure_values(netlist, functions, directions, registers, variables):
    """Values of the nets that depend on the variable registers and ties alone."""
    width = len(variables)
    mask = (1 << (1 << width)) - 1
    values = {}
    for index, name in enumerate(variables):
        if name not in registers:
            fail(f"register {name} is not in the netlist")
        values[netlist.cells[registers[name]][1]["Q"]] = exhaustive(index, width)
    for name, (master, connections) in netlist.cells.items():
        if master in netlists.TIE:
            for net in connections.values():
                values[net] = mask if netlists.TIE[master] == "1" else 0

    pending = list(values)
    while pending:
        net = pending.pop()
        for load, _ in netlist.loads.get(net, []):
            master, connections = netlist.cells[load]
            if netlist.is_boundary(master):
                continue
            inputs = {pin: input_net for pin, input_net in connections.items() if directions[master][pin] != "OUTPUT"}
            if any(input_net not in values for input_net in inputs.values()):
                continue
            for pin, output_net in connections.items():
                if directions[master][pin] != "OUTPUT" or output_net in values or (master, pin) not in functions:
                    continue
                scope = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
                scope["MASK"] = mask
                values[output_net] = eval(functions[(master, pin)], {}, scope) & mask
                pending.append(output_net)
    return values, mask


def reference(values, netlist, registers, variables, mask):
    """Old and new drop of one engine from its register values."""
    bits = [values[netlist.cells[registers[name]][1]["Q"]] for name in variables]
    in_mask = [bits[bit] & bits[8 + bit] for bit in range(8)]
    worst_found = bits[16]
    count = [0, 0, 0, 0]
    for word in in_mask:
        carry = word
        for position in range(4):
            count[position], carry = count[position] ^ carry, count[position] & carry
    at_least_4 = count[3] | count[2]
    at_least_5 = count[3] | (count[2] & (count[1] | count[0]))
    return worst_found & at_least_4, worst_found & at_least_5


def fan_in_nets(netlist, net, values):
    """Nets of the pure cone behind a net, the net itself included."""
    found, stack = [], [net]
    while stack:
        current = stack.pop()
        if current in found or current not in values:
            continue
        found.append(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port":
            continue
        master, connections = netlist.cells[driver[0]]
        if netlist.is_boundary(master):
            continue
        stack += [input_net for pin, input_net in connections.items() if input_net != current]
    return found


# ---------------------------------------------------------------------------
# Exact synthesis
# ---------------------------------------------------------------------------

def smt_circuit(gates, types, count, rows, outputs):
    """SMT-LIB query: a chain of gates over count signals whose last output gives each row's value."""
    arity = max(len(kind.inputs) for kind in types)
    lines = ["(set-option :produce-models true)", "(set-logic QF_UF)"]

    def exactly_one(names):
        lines.append(f"(assert (or {' '.join(names)}))")
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                lines.append(f"(assert (not (and {names[first]} {names[second]})))")

    # Type and input choices, one-hot
    for gate in range(gates):
        kinds = [f"t{gate}_{number}" for number in range(len(types))]
        lines += [f"(declare-const {name} Bool)" for name in kinds]
        exactly_one(kinds)
        for position in range(arity):
            picks = [f"p{gate}_{position}_{source}" for source in range(count + gate)]
            lines += [f"(declare-const {name} Bool)" for name in picks]
            exactly_one(picks)
        for number, kind in enumerate(types):
            for position in range(len(kind.inputs), arity):
                lines.append(f"(assert (=> t{gate}_{number} p{gate}_{position}_0))")
            for first, second in kind.swaps:
                for source in range(count + gate):
                    later = " ".join(f"p{gate}_{second}_{other}" for other in range(source + 1, count + gate))
                    lines.append(f"(assert (=> (and t{gate}_{number} p{gate}_{first}_{source}) (or false {later})))")

    # Every gate but the last feeds a later one
    for gate in range(gates - 1):
        uses = [f"p{later}_{position}_{count + gate}" for later in range(gate + 1, gates) for position in range(arity)]
        lines.append(f"(assert (or {' '.join(uses)}))")

    # An input is a signal's constant in the row, or a gate's value
    for (row, values), output in zip(rows, outputs):
        for gate in range(gates):
            lines.append(f"(declare-const v{gate}_{row} Bool)")
            for position in range(arity):
                terms = [f"p{gate}_{position}_{source}" for source in range(count) if values[source]]
                terms += [f"(and p{gate}_{position}_{count + earlier} v{earlier}_{row})" for earlier in range(gate)]
                lines.append(f"(define-fun i{gate}_{position}_{row} () Bool (or false {' '.join(terms)}))")
            for number, kind in enumerate(types):
                function = re.sub(r"\{(\w+)\}", lambda match: f"i{gate}_{kind.inputs.index(match.group(1))}_{row}",
                                  kind.smt)
                lines.append(f"(assert (=> t{gate}_{number} (= v{gate}_{row} {function})))")
        lines.append(f"(assert {f'v{gates - 1}_{row}' if output else f'(not v{gates - 1}_{row})'})")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    return "\n".join(lines) + "\n"


def solve(query, solver, seconds, gates):
    try:
        result = subprocess.run([solver, f"--timeout={seconds}"], input=query, capture_output=True, text=True,
                                timeout=seconds + 30)
    except subprocess.TimeoutExpired:
        fail(f"the solver timed out on {gates} gates")
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer not in ("sat", "unsat"):
        fail(f"the solver gave no answer on {gates} gates ({(result.stdout + result.stderr).strip()[:200]})")
    return answer, set(re.findall(r"\(define-fun (\w+) \(\) Bool true\)", result.stdout))


def distinct_rows(words, target, width):
    """The distinct patterns of the signals, with the target's value in each."""
    size = 1 << width
    table = numpy.zeros((len(words) + 1, size), dtype=bool)
    for index, word in enumerate(words + [target]):
        data = numpy.frombuffer(word.to_bytes(size // 8, "little"), dtype=numpy.uint8)
        table[index] = numpy.unpackbits(data, bitorder="little")
    columns = numpy.unique(table, axis=1)
    rows = [[int(value) for value in column[:-1]] for column in columns.T]
    if len({tuple(row) for row in rows}) != len(rows):
        return None, None
    return rows, [int(value) for value in columns[-1]]


def synthesize(words, target, types, width, solver, most, seconds):
    """Fewest spare gates that compute the target from the signals on every distinct pattern."""
    rows, outputs = distinct_rows(words, target, width)
    if rows is None:
        return None, 0
    for gates in range(1, most + 1):
        query = smt_circuit(gates, types, len(words), list(enumerate(rows)), outputs)
        answer, true = solve(query, solver, seconds, gates)
        if answer == "unsat":
            continue
        circuit = []
        for gate in range(gates):
            number = next(number for number in range(len(types)) if f"t{gate}_{number}" in true)
            kind = types[number]
            picks = [next(source for source in range(len(words) + gate) if f"p{gate}_{position}_{source}" in true)
                     for position in range(len(kind.inputs))]
            circuit.append((kind, picks))
        return circuit, len(rows)
    return None, len(rows)


def evaluate(circuit, words, mask):
    values = list(words)
    for kind, picks in circuit:
        values.append(kind.evaluate({pin: values[pick] for pin, pick in zip(kind.inputs, picks)}, mask))
    return values[-1]


# ---------------------------------------------------------------------------
# Patch and proof
# ---------------------------------------------------------------------------

def apply(netlist, gates, moves, directions):
    """The netlist with the new gates and the moved loads, in place."""
    tie_cell = "spare_map_tie"
    netlist.cells[tie_cell] = (TIE_MASTER, {"L_LO": TIE_NET})
    netlist.drivers[TIE_NET] = (tie_cell, "L_LO")
    for name, kind, connections in gates:
        netlist.cells[name] = (kind.master, dict(connections))
        for pin, net in connections.items():
            if directions[kind.master][pin] == "OUTPUT":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for load, pin, old_net, new_net in moves:
        netlist.cells[load][1][pin] = new_net
        netlist.loads[old_net].remove((load, pin))
        netlist.loads[new_net].append((load, pin))


def reached_registers(netlist, starts, directions):
    """Register pins and output ports that the loads reach through gates."""
    found, outputs, seen, stack = set(), set(), set(), list(starts)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        master, connections = netlist.cells[name]
        for pin, net in connections.items():
            if directions[master][pin] != "OUTPUT":
                continue
            if netlist.ports.get(net) == "output":
                outputs.add(net)
            for load, load_pin in netlist.loads.get(net, []):
                if netlist.is_boundary(netlist.cells[load][0]):
                    found.add((load, load_pin))
                else:
                    stack.append(load)
    return found, outputs


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def find_cut(base, functions, directions, registers, engine):
    """The nets that carry an engine's drop, the new drop and the nets that may build it."""
    variables = engine_registers(engine)
    values, mask = pure_values(base, functions, directions, registers, variables)
    drop, new_drop = reference(values, base, registers, variables, mask)

    # The nets that carry the drop in either polarity, less those that only
    # buffer or invert another such net
    carriers = {net: value == drop for net, value in values.items() if value in (drop, mask & ~drop)}
    roots = []
    for net in sorted(carriers):
        master, connections = base.cells[base.drivers[net][0]]
        if not any(input_net in carriers for pin, input_net in connections.items()
                   if directions[master][pin] != "OUTPUT"):
            roots.append(net)
    if not roots:
        fail(f"engine {engine}: no net of the netlist carries the drop")

    # Signals of each cut: the nets of its cone that gates drive, the cut
    # itself, worst_found and the tie. The mask and usable registers reach
    # the cone only through its gates.
    worst_found = base.cells[registers[variables[16]]][1]["Q"]
    cuts = []
    for root in roots:
        signals = [TIE_NET] + [net for net in fan_in_nets(base, root, values)
                               if values[net] not in (0, mask) and (net == worst_found or
                                                                    not base.is_boundary(base.cells[base.drivers[net][0]][0]))]
        positive = carriers[root]
        cuts.append((root, positive, signals, [0] + [values[net] for net in signals[1:]],
                     new_drop if positive else mask & ~new_drop))
    return len(values), len(carriers), cuts, mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the base layout")
    parser.add_argument("--reference", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synthesis-solver", default="yices-smt2", help="SMT-LIB solver of the exact synthesis")
    parser.add_argument("--proof-solver", default="z3", help="SMT-LIB solver of the register proof")
    parser.add_argument("--most-gates", type=int, default=6)
    parser.add_argument("--seconds", type=int, default=900, help="solver time per query")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    started = time.time()

    directions = netlists.read_directions(arguments.lef)
    functions = netlists.read_functions(arguments.liberty)
    base = netlists.Netlist(arguments.netlist, directions)
    new = netlists.Netlist(arguments.reference, directions)
    base_registers = base.registers()
    new_registers = new.registers()
    types = [GateType(name, master, directions) for name, master in SPARE_TYPES.items()]
    report = []

    # Cut points by function
    jobs = []
    for engine in range(ENGINES):
        pure, carrying, cuts, mask = find_cut(base, functions, directions, base_registers, engine)
        report.append(f"engine {engine}: {pure} nets depend on its {VARIABLES} registers alone, {carrying} carry "
                      f"the drop, cut at {', '.join(root for root, *_ in cuts)}")
        for number, cut in enumerate(cuts):
            prefix = f"eco_e{engine}" + (f"_{number}" if len(cuts) > 1 else "")
            jobs.append((engine, prefix, mask) + cut)

    # Exact synthesis of each new drop, the engines side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(lambda job: synthesize(job[6], job[7], types, VARIABLES, arguments.synthesis_solver,
                                                       arguments.most_gates, arguments.seconds), jobs))

    gates, moves, lines = [], [], []
    for (engine, prefix, mask, root, positive, signals, words, target), (circuit, rows) in zip(jobs, results):
        if circuit is None:
            fail(f"engine {engine}: no circuit of at most {arguments.most_gates} spare gates over the "
                 f"{len(signals)} nets of the cone of {root}")
        if evaluate(circuit, words, mask) != target:
            fail(f"engine {engine}: the circuit differs from the new drop on some pattern")
        report.append(f"engine {engine}: {root} carries the {'' if positive else 'inverted '}drop; no circuit of "
                      f"fewer than {len(circuit)} spare gates over the {len(signals)} nets of its cone gives the new "
                      f"drop on their {rows} distinct patterns, and the one found gives it on all "
                      f"{1 << VARIABLES} patterns of the registers")
        lines.append(f"cut {engine} {odb(root)} {'drop' if positive else 'inverted'}")

        nets = list(signals)
        for index, (kind, picks) in enumerate(circuit):
            name = f"{prefix}_g{index + 1}"
            output = f"{prefix}_drop" if index == len(circuit) - 1 else f"{prefix}_n{index + 1}"
            connections = {pin: nets[pick] for pin, pick in zip(kind.inputs, picks)}
            connections[kind.output] = output
            gates.append((name, kind, connections))
            nets.append(output)
        moves += [(load, pin, root, nets[-1]) for load, pin in sorted(base.loads[root])]

    # Proof: each register input that a moved load reaches, against the
    # resynthesized netlist of the patched RTL
    apply(base, gates, moves, directions)
    reached, outputs = reached_registers(base, {load for load, _, _, _ in moves}, directions)
    if outputs:
        fail(f"the moved loads reach the outputs {sorted(outputs)[:4]}")
    names = {instance: name for name, instance in base_registers.items()}
    pairs, labels = {}, {}
    for instance, pin in sorted(reached):
        register = names.get(instance)
        if register is None or register not in new_registers:
            fail(f"the moved loads reach {instance}/{pin}, which is no register of both netlists")
        connections = new.cells[new_registers[register]][1]
        if pin not in connections:
            fail(f"{register} has no pin {pin} in the resynthesized netlist")
        pairs[connections[pin]] = base.cells[instance][1][pin]
        labels[connections[pin]] = f"{register}/{pin}"
    proven = netlists.prove(base, new, pairs, functions, directions, base_registers, new_registers,
                            arguments.proof_solver)
    report.append(f"proof: {len(proven)} of {len(pairs)} register inputs behind the moved loads equal those of "
                  f"the resynthesized RTL")
    report += [f"  {names[instance]}/{pin}" for instance, pin in sorted(reached)]
    if len(proven) != len(pairs):
        refuted = sorted(labels[net] for net in set(pairs) - set(proven))
        fail(f"{len(refuted)} register inputs differ from the resynthesized RTL, such as {', '.join(refuted[:3])}")

    # Patch
    for name, kind, connections in gates:
        pins = " ".join(f"{pin} {TIE_NET if net == TIE_NET else odb(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"gate {name} {kind.name} {pins}")
    for load, pin, old_net, new_net in moves:
        lines.append(f"move {odb(load)} {pin} {odb(old_net)} {odb(new_net)}")
    with open(arguments.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    used = Counter(kind.name for _, kind, _ in gates)
    report.append(f"patch: {len(gates)} spare gates ({', '.join(f'{count} {name}' for name, count in sorted(used.items()))}), "
                  f"{len(moves)} loads moved, in {time.time() - started:.0f} s")
    with open(arguments.report, "w") as output:
        output.write("\n".join(report + lines) + "\n")
    print("\n".join(f"spare-map: {line}" for line in report))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_netlist.py    Patch of the routed netlist from release 1.1
# ---------------------------------------------------------------------------

# Gate and net names differ between two synthesis runs, but register, macro
# and port names do not. The changed registers' fan-in cones are copied from
# the new netlist, down to register outputs, ports and macro outputs, and the
# old cones' cells that then feed nothing are removed from the layout. A cone
# net that the layout already computes, as the solver proves, is not copied.

import argparse
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|s?lgcp|sighold)")
TIE        = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_PINS = {"CLK", "GATE_N", "GATE"}


def fail(message):
    print(f"eco-netlist: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------

def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
    return directions


def plain_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            kind = statement.split(None, 1)[0]
            if kind in ("input", "output", "inout"):
                self.read_port(kind, statement)
                continue
            if kind in ("wire", "assign"):
                if kind == "assign":
                    fail(f"{path}: assign statements are not handled")
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                fail(f"{path}: unparsed statement '{statement[:80]}'")
            master, name, pins = match.group(1), plain_name(match.group(2)), match.group(3)
            if master not in directions:
                fail(f"{path}: no LEF pins for {master}")
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                net = plain_name(net)
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def read_port(self, kind, statement):
        words = statement.replace(",", " ").split()[1:]
        width = None
        if words and words[0].startswith("["):
            high, low = map(int, words[0][1:-1].split(":"))
            width = range(min(high, low), max(high, low) + 1)
            words = words[1:]
        for word in words:
            for bit in ([f"{word}[{index}]" for index in width] if width else [word]):
                self.ports[bit] = kind
                if kind == "input":
                    self.drivers[bit] = ("port", bit)

    def is_boundary(self, master):
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    def registers(self):
        found = {}
        for name, (master, _) in self.cells.items():
            if SEQUENTIAL.match(master) and "$" in name:
                found[name.split("$", 1)[0]] = name
        return found


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------

def fan_in(netlist, roots):
    """Combinational cells behind the root pins, and the leaf nets they stop at."""
    cone, leaves, seen = [], set(), set()
    stack = [netlist.cells[name][1][pin] for name, pin in roots if pin in netlist.cells[name][1]]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"{netlist.path}: net {net} has no driver")
        name, pin = driver
        if name == "port" or netlist.is_boundary(netlist.cells[name][0]):
            leaves.add(net)
            continue
        master, connections = netlist.cells[name]
        if name not in cone:
            cone.append(name)
        for input_pin, input_net in connections.items():
            if input_net not in netlist.drivers or netlist.drivers[input_net] != (name, input_pin):
                stack.append(input_net)
    return cone, leaves


def dead_cells(netlist, cone, rewired, kept):
    """Cells of the cone whose every load is another dead cell or a rewired pin."""
    dead = set(cone) - kept
    changed = True
    while changed:
        changed = False
        for name in list(dead):
            master, connections = netlist.cells[name]
            for pin, net in connections.items():
                if netlist.drivers.get(net) != (name, pin):
                    continue
                if netlist.ports.get(net) == "output" or any(
                        load not in dead and (load, load_pin) not in rewired
                        for load, load_pin in netlist.loads[net]):
                    dead.discard(name)
                    changed = True
                    break
    return [name for name in cone if name in dead]


def topological(netlist, cone):
    members, order, done = set(cone), [], set()
    for root in cone:
        stack = [(root, False)]
        while stack:
            name, expanded = stack.pop()
            if name in done:
                continue
            if expanded:
                done.add(name)
                order.append(name)
                continue
            stack.append((name, True))
            for pin, net in netlist.cells[name][1].items():
                driver = netlist.drivers.get(net)
                if driver and driver[0] in members and driver[0] not in done and driver != (name, pin):
                    stack.append((driver[0], False))
    return order


MASK = (1 << 256) - 1
FUNCTION_TEXT = {}


def read_functions(path):
    """Output functions of the Liberty's cells as Python expressions."""
    functions, cell, pin = {}, None, None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            FUNCTION_TEXT[(cell, pin)] = match.group(1)
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", text)
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, directions, registers):
    """Random values of every net, from values of the registers, ports and macro outputs keyed by name."""
    names = {instance: name for name, instance in registers.items()}
    values = {}

    def leaf(key):
        return random.Random(key).getrandbits(256)

    for net in list(netlist.drivers):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                values[current] = leaf(f"port:{current}")
                stack.pop()
                continue
            instance, pin = driver
            master, connections = netlist.cells[instance]
            if netlist.is_boundary(master) or (master, pin) not in functions:
                values[current] = leaf(f"{names.get(instance, instance)}/{pin}")
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                      if directions[master][input_pin] != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if input_net not in values]
            if missing:
                stack += missing
                continue
            scope = {input_pin: values[input_net] for input_pin, input_net in inputs.items()}
            scope["MASK"] = MASK
            values[current] = eval(functions[(master, pin)], {}, scope) & MASK
            stack.pop()
    return values


def smt_function(text):
    """A Liberty function as an SMT-LIB expression over its pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def binary(parse_next, operator, word):
        terms = [parse_next()]
        while peek() == operator:
            take()
            terms.append(parse_next())
        return terms[0] if len(terms) == 1 else f"({word} {' '.join(terms)})"

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token in ("0", "1"):
            return "false" if token == "0" else "true"
        return "{" + token + "}"

    def conjunction():
        return binary(unary, "*", "and")

    def exclusive():
        return binary(conjunction, "^", "xor")

    def disjunction():
        return binary(exclusive, "+", "or")

    return disjunction()


def prove(old, new, candidates, functions, directions, old_registers, new_registers, solver):
    """Pairs of a new net and a layout net that the solver proves equal for every state."""
    liberty = {}
    symbols = {}
    lines = ["(set-option :produce-models false)"]
    leaves = {}

    def leaf(key):
        if key not in leaves:
            leaves[key] = f"l{len(leaves)}"
            lines.append(f"(declare-const {leaves[key]} Bool)")
        return leaves[key]

    def define(netlist, tag, names, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in symbols:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            symbol = f"{tag}{len(symbols)}"
            if driver is None:
                symbols[(tag, current)] = "false"
                stack.pop()
                continue
            if driver[0] == "port":
                symbols[(tag, current)] = leaf(f"port:{current}")
                stack.pop()
                continue
            instance, pin = driver
            master, connections = netlist.cells[instance]
            if netlist.is_boundary(master) or (master, pin) not in functions:
                symbols[(tag, current)] = leaf(f"{names.get(instance, instance)}/{pin}")
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                      if directions[master][input_pin] != "OUTPUT"}
            missing = [input_net for input_net in inputs.values() if (tag, input_net) not in symbols]
            if missing:
                stack += missing
                continue
            if (master, pin) not in liberty:
                liberty[(master, pin)] = smt_function(FUNCTION_TEXT[(master, pin)])
            body = re.sub(r"\{(\w+)\}", lambda match: symbols[(tag, inputs[match.group(1)])], liberty[(master, pin)])
            lines.append(f"(define-fun {symbol} () Bool {body})")
            symbols[(tag, current)] = symbol
            stack.pop()

    old_names = {instance: name for name, instance in old_registers.items()}
    new_names = {instance: name for name, instance in new_registers.items()}
    order = sorted(candidates)
    for net in order:
        define(new, "n", new_names, net)
        define(old, "o", old_names, candidates[net])
    for net in order:
        lines.append(f"(push 1) (assert (not (= {symbols[('n', net)]} {symbols[('o', candidates[net])]}))) "
                     f"(check-sat) (pop 1)")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(lines) + "\n", capture_output=True,
                            text=True, timeout=1200)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(order) or any(a not in ("sat", "unsat") for a in answers):
        fail(f"the solver gave no answer for every pair ({result.stderr.strip()[:200] or result.stdout[:200]})")
    return {net: candidates[net] for net, answer in zip(order, answers) if answer == "unsat"}


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name '{text}' cannot be written as a Tcl word")
    return "{" + text + "}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed 1.0 netlist")
    parser.add_argument("--new", required=True, help="synthesized 1.1 netlist")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver that reads the query on stdin")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-flops", type=int, required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    old_registers = old.registers()
    new_registers = new.registers()

    # Changed registers
    kinds = {}
    for number, line in enumerate(open(arguments.registers), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("new", "cone"):
            fail(f"{arguments.registers}:{number}: expected 'new NAME' or 'cone NAME'")
        kind, pattern = words
        if kind == "new":
            matched = [name for name in new_registers if matches(name, pattern)]
            if not matched or any(name in old_registers for name in matched):
                fail(f"{arguments.registers}:{number}: new {pattern} must name registers of 1.1 alone")
        else:
            matched = [name for name in new_registers if matches(name, pattern)]
            if not matched or any(name not in old_registers for name in matched):
                fail(f"{arguments.registers}:{number}: cone {pattern} must name registers of both")
        for name in matched:
            kinds[name] = kind

    unchanged_old = set(old_registers) - set(kinds)
    unchanged_new = set(new_registers) - set(kinds)
    if unchanged_old != unchanged_new:
        missing = sorted(unchanged_old ^ unchanged_new)
        fail(f"{len(missing)} registers outside the list differ in name, such as {missing[:5]}")
    added_flops = [name for name, kind in kinds.items() if kind == "new"]
    if len(added_flops) != arguments.new_flops:
        fail(f"{len(added_flops)} new registers, expected {arguments.new_flops}")

    # Cones of the new netlist: every input of a new register except its
    # clock, and the D pin of a changed one
    roots = []
    for name, kind in kinds.items():
        instance = new_registers[name]
        master, connections = new.cells[instance]
        pins = [pin for pin in connections if directions[master][pin] == "INPUT" and pin not in CLOCK_PINS]
        roots += [(instance, pin) for pin in (pins if kind == "new" else ["D"])]
    new_cone, new_leaves = fan_in(new, roots)

    # A new register may feed only the copied cones and the changed registers
    copied = set(new_cone) | {new_registers[name] for name in kinds}
    for name in added_flops:
        for pin, net in new.cells[new_registers[name]][1].items():
            if directions[new.cells[new_registers[name]][0]][pin] != "OUTPUT":
                continue
            outside = [load for load, _ in new.loads[net] if load not in copied]
            if outside or new.ports.get(net) == "output":
                fail(f"new register {name} also feeds {outside[:3] or net}, which is not in the list")

    # Each net of the new cones takes a layout net of the same function where
    # the routed netlist has one. Functions are compared by simulating both
    # netlists on the same random values of the shared registers, ports and
    # macro outputs; equivalence then proves the result.
    functions = read_functions(arguments.liberty)
    old_values = simulate(old, functions, directions, old_registers)
    new_values = simulate(new, functions, directions, new_registers)
    old_cone_all, _ = fan_in(old, [(old_registers[name], "D") for name, kind in kinds.items() if kind == "cone"])
    old_cone_all = set(old_cone_all)
    index = {}
    for net, value in old_values.items():
        if value in (0, MASK) or old.ports.get(net) == "output":
            continue
        driver = old.drivers.get(net)
        outside = driver is None or driver[0] == "port" or driver[0] not in old_cone_all
        if value not in index or (outside and not index[value][1]):
            index[value] = (net, outside)

    set_cone = set(new_cone)
    candidates = {}
    for name in new_cone:
        master, connections = new.cells[name]
        if master in TIE:
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "OUTPUT" and new_values[net] in index:
                candidates[net] = index[new_values[net]][0]
    proven = prove(old, new, candidates, functions, directions, old_registers, new_registers, arguments.solver)

    def matched(net):
        return proven.get(net)

    layout, reused = {}, set()
    needed, stack = set(), [new.cells[name][1][pin] for name, pin in roots if pin in new.cells[name][1]]
    while stack:
        net = stack.pop()
        driver = new.drivers[net]
        if driver[0] == "port" or driver[0] not in set_cone or driver[0] in needed:
            continue
        old_net = matched(net)
        if old_net is not None:
            layout[net] = ("net", old_net)
            old_driver = old.drivers.get(old_net)
            if old_driver and old_driver[0] != "port":
                reused.add(old_driver[0])
            continue
        name = driver[0]
        master, connections = new.cells[name]
        if master in TIE:
            layout[net] = ("tie", TIE[master])
            continue
        needed.add(name)
        stack += [input_net for pin, input_net in connections.items() if directions[master][pin] != "OUTPUT"]

    # A port reaches the layout's logic through its input buffer, which new
    # loads share, so that the port keeps one load
    def port_net(port):
        loads = old.loads.get(port, [])
        if len(loads) == 1 and old.cells[loads[0][0]][0].startswith("sg13g2_buf_"):
            return old.cells[loads[0][0]][1]["X"]
        return port

    def resolve(net):
        if net in layout:
            return layout[net]
        driver = new.drivers[net]
        if driver[0] == "port":
            return ("net", port_net(net))
        instance, pin = driver
        register = instance.split("$", 1)[0]

        # A changed register stays the layout's flop, so its output is the
        # layout's net, and only the new cells drive new nets
        if instance in copied and kinds.get(register) != "cone":
            return ("new", net)
        if SEQUENTIAL.match(new.cells[instance][0]):
            if register not in old_registers:
                fail(f"leaf register {register} is not in the routed netlist")
            old_net = old.cells[old_registers[register]][1].get(pin)
        elif instance in old.cells:
            old_net = old.cells[instance][1].get(pin)
        else:
            fail(f"leaf {instance} is not in the routed netlist")
        if old_net is None:
            fail(f"leaf {instance}/{pin} is open in the routed netlist")
        return ("net", old_net)

    created = [name for name in topological(new, new_cone) if name in needed]

    # D pins that take another net, and the old cells that then feed nothing
    rewired = {}
    for name, kind in kinds.items():
        if kind == "cone":
            target = resolve(new.cells[new_registers[name]][1]["D"])
            if target != ("net", old.cells[old_registers[name]][1]["D"]):
                rewired[name] = target
    old_roots = {(old_registers[name], "D") for name in rewired}
    old_cone, _ = fan_in(old, sorted(old_roots))
    removed = dead_cells(old, old_cone, old_roots, reused)
    ports = {bit for bit, kind in old.ports.items() if kind == "input"}

    def word(reference):
        kind, value = reference
        if kind == "tie":
            return f"tie:{value}"
        if kind == "net" and value in ports:
            return tcl_word(f"port:{value}")
        if kind == "new":
            value = "eco_" + value.strip("_")
        return tcl_word(f"{kind}:{odb_name(value)}")

    lines = [f"remove {tcl_word(odb_name(name))}" for name in removed]
    for name in created + [new_registers[name] for name in sorted(added_flops)]:
        master, connections = new.cells[name]
        cell = name if name not in new_cone else f"eco_{name.strip('_')}"
        lines.append(f"cell {tcl_word(odb_name(cell))} {master}")
        for pin, net in connections.items():
            if SEQUENTIAL.match(master) and pin in CLOCK_PINS:
                continue
            target = resolve(net) if directions[master][pin] != "OUTPUT" else ("new", net)
            lines.append(f"connect {tcl_word(odb_name(cell))} {pin} {word(target)}")
        if SEQUENTIAL.match(master):
            partner = clock_partner(new, new_registers, old_registers, name, kinds)
            lines.append(f"clock {tcl_word(odb_name(cell))} {tcl_word(odb_name(old_registers[partner]))}")
    for name, target in sorted(rewired.items()):
        lines.append(f"connect {tcl_word(odb_name(old_registers[name]))} D {word(target)}")

    with open(arguments.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    # Report
    ties = [name for name in new_cone if new.cells[name][0] in TIE]
    added = Counter(new.cells[name][0] for name in created)
    gone = Counter(old.cells[name][0] for name in removed)
    with open(arguments.report, "w") as report:
        report.write(f"registers: {len(added_flops)} new, {len(kinds) - len(added_flops)} with a changed cone, "
                     f"{len(unchanged_new)} unchanged with the same names\n")
        report.write(f"new cones: {len(new_cone)} cells, {len(reused)} layout nets of the same function reused, {len(ties)} tie cells "
                     f"as tie pins, {len(new_leaves)} leaf nets\n")
        report.write(f"nets of equal simulated value: {len(candidates)} pairs, {len(proven)} proved equal by the solver, "
                     f"{len(candidates) - len(proven)} refuted\n")
        report.write(f"registers whose D pin takes another net: {len(rewired)} of {len(kinds) - len(added_flops)}\n")
        report.write(f"old cones: {len(old_cone)} cells, {len(removed)} feed nothing else and are removed\n")
        report.write(f"cells to add: {sum(added.values()) + len(added_flops)} "
                     f"({sum(added.values())} gates, {len(added_flops)} flip-flops)\n")
        report.write(f"cells to remove: {len(removed)}\n")
        for master, count in sorted(added.items()):
            report.write(f"  added    {master:24s} {count:5d}\n")
        for master, count in sorted(gone.items()):
            report.write(f"  removed  {master:24s} {count:5d}\n")
    print(open(arguments.report).read(), end="")
    print(f"eco-netlist: patch of {len(lines)} lines in {arguments.patch}")


def clock_partner(new, new_registers, old_registers, instance, kinds):
    """An unchanged register of the same module on the same clock net."""
    clock = new.cells[instance][1]["CLK"]
    module = instance.rsplit(".", 1)[0]
    best = None
    for name, other in new_registers.items():
        if name in kinds or name not in old_registers:
            continue
        if new.cells[other][1].get("CLK") != clock:
            continue
        if best is None or (other.rsplit(".", 1)[0] == module and best.rsplit(".", 1)[0] != module):
            best = other
            if other.rsplit(".", 1)[0] == module:
                break
    if best is None:
        fail(f"no unchanged register shares the clock of {instance}")
    return best.split("$", 1)[0]


if __name__ == "__main__":
    main()

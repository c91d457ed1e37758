#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_netlist.py    Patch of the routed netlist from release 1.1
# ---------------------------------------------------------------------------

# Gate and net names differ between two synthesis runs, but register, macro
# and port names do not. The changed registers' fan-in cones are copied from
# the new netlist, down to register outputs, ports and macro outputs, and the
# old cones' cells that then feed nothing are removed from the layout.

import argparse
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|s?lgcp|sighold)")
TIE        = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
BUFFER     = re.compile(r"^sg13g2_(buf|dlygate)")
SYMMETRIC  = re.compile(r"^sg13g2_(n?and|n?or|xn?or)\d$")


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


def gate_key(netlist, master, inputs, directions, _):
    """Gate family and its input nets, seen through buffers."""
    family = re.sub(r"_\d+$", "", master)
    nets = {pin: through_buffers(netlist, net) for pin, net in inputs.items()
            if directions[master].get(pin) != "OUTPUT"}
    if SYMMETRIC.match(family):
        return family, tuple(sorted(nets.values()))
    return family, tuple(sorted(nets.items()))


def through_buffers(netlist, net):
    while True:
        driver = netlist.drivers.get(net)
        if not driver or driver[0] == "port" or not BUFFER.match(netlist.cells[driver[0]][0]):
            return net
        net = netlist.cells[driver[0]][1]["A"]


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

    # Each net of the new cones takes a layout net where the routed netlist
    # already has the same gate on the same inputs, seen through buffers, so
    # that only the logic that differs is added
    index = {}
    for name, (master, connections) in old.cells.items():
        if old.is_boundary(master) or master in TIE or BUFFER.match(master):
            continue
        output = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
        if len(output) == 1:
            index.setdefault(gate_key(old, master, connections, directions, lambda net: net), (name, output[0]))

    layout, created, reused = {}, [], set()

    def resolve(net):
        if net in layout:
            return layout[net]
        driver = new.drivers[net]
        if driver[0] == "port":
            return ("net", net)
        instance, pin = driver
        register = instance.split("$", 1)[0]
        if instance in copied:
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

    for name in topological(new, new_cone):
        master, connections = new.cells[name]
        output = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"][0]
        if master in TIE:
            layout[output] = ("tie", TIE[master])
            continue
        inputs = {pin: resolve(net) for pin, net in connections.items() if directions[master][pin] != "OUTPUT"}
        if all(kind == "net" for kind, _ in inputs.values()):
            if BUFFER.match(master):
                layout[output] = inputs["A"]
                continue
            key = gate_key(old, master, {pin: net for pin, (_, net) in inputs.items()}, directions, None)
            if key in index:
                reused.add(index[key][0])
                layout[output] = ("net", index[key][1])
                continue
        layout[output] = ("new", output)
        created.append(name)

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
        report.write(f"new cones: {len(new_cone)} cells, {len(reused)} layout gates reused, {len(ties)} tie cells "
                     f"as tie pins, {len(new_leaves)} leaf nets\n")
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

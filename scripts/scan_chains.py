#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    Scan chains traced through a layout netlist
# ---------------------------------------------------------------------------

# Chains are traced from each scan_out back to its scan_in. The include for
# the shift bench is written even when a rule fails, so that the simulation
# still runs and shows what the chains really do.

import argparse
import fnmatch
import re
import sys

# No byte-code cache is left beside the scripts
sys.dont_write_bytecode = True

from cell_models import read_liberty, verilog_expression

# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=])",
    re.S)


class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> direction
        self.buses = {}          # bus name -> list of bit names, msb first
        self.instances = {}      # name -> (master, {pin: [bits]})
        self.assigns = {}        # bit name -> source bit name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = []
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"line {line}: cannot read '{text[position:position + 40]}'")
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        if token:
            stream.append(token)
        position = match.end()
    netlist = Netlist()
    position = 0
    modules = 0

    def expect(token):
        nonlocal position
        if stream[position] != token:
            raise ValueError(f"expected '{token}', found '{stream[position]}' near token {position}")
        position += 1

    def bits_of(name, msb=None, lsb=None):
        if msb is None:
            return list(netlist.buses.get(name, [name]))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression():
        nonlocal position
        token = stream[position]
        position += 1
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if stream[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token[0].isdigit():
            if "'" in token:
                width, value = token.split("'")
                digits = value.lstrip("sS")[1:].replace("_", "")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
                count = int(width) if width else 32
                if any(character in "xXzZ" for character in digits):
                    return ["1'bx"] * count
                number = int(digits, base)
                return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
            return [f"1'b{(int(token) >> bit) & 1}" for bit in range(31, -1, -1)]
        if stream[position] == "[":
            position += 1
            msb = int(stream[position])
            position += 1
            if stream[position] == ":":
                position += 1
                lsb = int(stream[position])
                position += 1
            else:
                lsb = msb
            expect("]")
            return bits_of(token, msb, lsb)
        return bits_of(token)

    def declaration(kind):
        nonlocal position
        msb = lsb = None
        if stream[position] == "[":
            position += 1
            msb = int(stream[position])
            expect_colon = stream[position + 1]
            if expect_colon != ":":
                raise ValueError("malformed range")
            lsb = int(stream[position + 2])
            position += 3
            expect("]")
        while True:
            name = stream[position]
            position += 1
            bits = bits_of(name, msb, lsb) if msb is not None else [name]
            if msb is not None:
                netlist.buses[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in bits:
                    netlist.ports[bit] = kind
            if stream[position] == ",":
                position += 1
                continue
            expect(";")
            return

    while position < len(stream):
        token = stream[position]
        position += 1
        if token == "module":
            modules += 1
            if modules > 1:
                raise ValueError("more than one module: the netlist must be flat")
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            continue
        elif token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            declaration(token)
        elif token == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ValueError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.assigns[target] = source
        else:
            master = token
            name = stream[position]
            position += 1
            expect("(")
            pins = {}
            while stream[position] != ")":
                expect(".")
                pin = stream[position]
                position += 1
                expect("(")
                pins[pin] = expression() if stream[position] != ")" else []
                expect(")")
                if stream[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            netlist.instances[name] = (master, pins)
    if not modules:
        raise ValueError("no module")
    return netlist


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_bit(pins, name):
    """First bit on a pin, or a name that no net has where it is open."""
    bits = pins.get(name) or []
    return bits[0] if bits else f"(open {name})"


# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------

def cell_kinds(library):
    kinds = {}
    for cell in library.children("cell"):
        pins = cell.children("pin")
        inputs = [pin.args[0] for pin in pins if pin.value("direction") == "input"]
        outputs = [pin for pin in pins if pin.value("direction") == "output"]
        info = {"inputs": inputs, "outputs": [pin.args[0] for pin in outputs]}
        if cell.child("ff") is not None:
            info["kind"] = "scan_flop" if "SCD" in inputs and "SCE" in inputs else "flop"
        elif cell.child("latch") is not None:
            info["kind"] = "latch"
        elif cell.value("clock_gating_integrated_cell") is not None:
            info["kind"] = "clock_gate"
            for pin in pins:
                if str(pin.value("clock_gate_clock_pin", "")).strip('"') == "true":
                    info["clock"] = pin.args[0]
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0].value("function"):
            function = verilog_expression(outputs[0].value("function"), set(inputs))
            if function == inputs[0]:
                info["kind"] = "buffer"
            elif function in (f"~{inputs[0]}", f"~({inputs[0]})"):
                info["kind"] = "inverter"
            else:
                info["kind"] = "logic"
        else:
            info["kind"] = "logic"
        kinds[cell.args[0]] = info
    return kinds


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", default="spare_*")
    options = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    def fail(text):
        failures.append(text)
        say(f"scan_chains: FAIL {text}")

    try:
        kinds = cell_kinds(read_liberty(options.liberty))
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"scan_chains: FAIL cannot read the Liberty: {error}")
    try:
        netlist = read_netlist(options.netlist)
    except (OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"scan_chains: FAIL cannot read the netlist: {error}")

    # Driver of every net bit: (instance, pin) or ('port', name) or ('assign', source)
    drivers = {}
    for bit, direction in netlist.ports.items():
        if direction == "input":
            drivers[bit] = ("port", bit)
    for target, source in netlist.assigns.items():
        drivers[target] = ("assign", source)
    for name, (master, pins) in netlist.instances.items():
        for pin in kinds.get(master, {}).get("outputs", []):
            for bit in pins.get(pin, []):
                if bit in drivers:
                    fail(f"net {plain(bit)} has two drivers")
                drivers[bit] = (name, pin)

    def source(bit, through_gates=False):
        """Driver of a bit seen through buffers, inverters and assigns, and
        through clock gates if asked; returns (driver, inverted)."""
        inverted = False
        seen = set()
        while bit not in seen:
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                return (("open", bit), inverted)
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return (driver, inverted)
            master, pins = netlist.instances[driver[0]]
            kind = kinds.get(master, {}).get("kind")
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                bit = pin_bit(pins, kinds[master]["inputs"][0])
            elif kind == "clock_gate" and through_gates:
                bit = pin_bit(pins, kinds[master]["clock"])
            else:
                return (driver, inverted)
        return (("loop", bit), inverted)

    clock_roots = {}

    def clock_root(bit):
        if bit not in clock_roots:
            (driver, _) = source(bit, through_gates=True)
            if driver[0] == "port":
                clock_roots[bit] = f"port {driver[1]}"
            elif driver[0] in ("open", "loop"):
                clock_roots[bit] = f"{driver[0]} net {plain(driver[1])}"
            else:
                clock_roots[bit] = plain(driver[0])
        return clock_roots[bit]

    scan_flops = sorted(name for name, (master, _) in netlist.instances.items()
                        if kinds.get(master, {}).get("kind") == "scan_flop")

    # Spare flip-flops stay off the chains, with every input tied, so that
    # a metal-only change can take one. They are the one exception to full
    # scan, counted here apart.
    spare_flops = [name for name in scan_flops if fnmatch.fnmatchcase(plain(name), options.spares)]
    scan_flops = [name for name in scan_flops if name not in spare_flops]
    plain_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if kinds.get(master, {}).get("kind") == "flop")
    if not scan_flops:
        fail("the netlist has no scan flops")
    for name in plain_flops:
        fail(f"flop {plain(name)} ({netlist.instances[name][0]}) has no scan input")

    # Chains from scan_out back to scan_in
    chain_of = {}
    chains = []
    for chain in range(options.chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if netlist.ports.get(port_in) != "input" or netlist.ports.get(port_out) != "output":
            fail(f"chain {chain}: no {port_in} input or {port_out} output")
            chains.append(None)
            continue
        stages = []
        inverted = False
        bit = port_out
        broken = None
        while True:
            (driver, flipped) = source(bit)
            inverted ^= flipped
            if driver == ("port", port_in):
                break
            if driver[0] in ("port", "open", "loop"):
                broken = f"reaches {driver[0]} {plain(driver[1])}"
                break
            master, pins = netlist.instances[driver[0]]
            kind = kinds.get(master, {}).get("kind")
            if kind == "scan_flop" and driver[1] in kinds[master]["outputs"]:
                if driver[0] in chain_of or any(stage[0] == driver[0] for stage in stages):
                    broken = f"meets {plain(driver[0])} a second time"
                    break
                stages.append((driver[0], "flop"))
                bit = pin_bit(pins, "SCD")
            elif kind == "latch":
                stages.append((driver[0], "latch"))
                bit = pin_bit(pins, "D")
            else:
                broken = f"reaches {plain(driver[0])} ({master}), which is no scan flop or lockup latch"
                break
        stages.reverse()
        for name, kind in stages:
            if kind == "flop":
                chain_of[name] = chain
        chains.append({"stages": stages, "inverted": inverted, "broken": broken})

    # Per-chain rules
    lengths = []
    for chain, record in enumerate(chains):
        if record is None:
            lengths.append(0)
            continue
        stages = record["stages"]
        flops = [name for name, kind in stages if kind == "flop"]
        latches = [name for name, kind in stages if kind == "latch"]
        lengths.append(len(flops) if not record["broken"] else 0)

        # A lockup latch must sit exactly where the clock tree changes, and
        # open on the low phase of the launching flop's clock
        changes = 0
        trees = []
        previous = None
        latch_between = None
        for name, kind in stages:
            master, pins = netlist.instances[name]
            if kind == "latch":
                latch_between = name
                continue
            tree = clock_root(pin_bit(pins, "CLK"))
            if tree not in trees:
                trees.append(tree)
            if previous is not None:
                previous_tree = clock_root(pin_bit(netlist.instances[previous][1], "CLK"))
                if previous_tree != tree:
                    changes += 1
                    if latch_between is None:
                        fail(f"chain {chain}: no lockup latch between {plain(previous)} and {plain(name)}, "
                             f"which change clock tree")
                    else:
                        gate = pin_bit(netlist.instances[latch_between][1], "GATE_N")
                        launch = pin_bit(netlist.instances[previous][1], "CLK")
                        if (clock_root(gate), source(gate, True)[1]) != (previous_tree, source(launch, True)[1]):
                            fail(f"chain {chain}: lockup latch {plain(latch_between)} is not clocked by "
                                 f"the launching flop {plain(previous)}")
            previous = name
            latch_between = None

        # Every flop of the chain shifts only while scan_en is high
        for name in flops:
            pins = netlist.instances[name][1]
            (driver, flipped) = source(pin_bit(pins, "SCE"))
            if driver != ("port", "scan_en") or flipped:
                fail(f"chain {chain}: scan enable of {plain(name)} comes from "
                     f"{'inverted ' if flipped else ''}{plain(driver[0] if driver[0] not in ('port', 'open', 'loop') else driver[1])}")
                break

        if record["broken"]:
            fail(f"chain {chain}: broken after {len(flops)} flops from scan_out, {record['broken']}")
        if flops and re.search(r"stage1_q", plain(flops[-1])):
            fail(f"chain {chain}: ends on the synchronizer first stage {plain(flops[-1])}")
        say(f"scan_chains: chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
            f"{changes} clock tree changes, {'inverting' if record['inverted'] else 'non-inverting'}, "
            f"first {plain(flops[0]) if flops else '-'}, last {plain(flops[-1]) if flops else '-'}")

    # Whole-block rules
    orphans = [name for name in scan_flops if name not in chain_of]
    if orphans:
        fail(f"{len(orphans)} scan flops are on no chain, such as {', '.join(plain(name) for name in orphans[:3])}")
    traced = [length for length, record in zip(lengths, chains) if record and not record["broken"]]
    if traced and max(traced) - min(traced) > 1:
        fail(f"chains are unbalanced: {min(traced)} to {max(traced)} flops, limit one apart")
    trees = sorted({clock_root(pin_bit(netlist.instances[name][1], "CLK")) for name in scan_flops})
    for name in spare_flops:
        if name in chain_of:
            fail(f"spare flop {plain(name)} is on chain {chain_of[name]}")
        for pin in ("CLK", "SCE"):
            driver = source(pin_bit(netlist.instances[name][1], pin))[0]
            if driver[0] in ("port", "open", "loop") or not fnmatch.fnmatchcase(plain(driver[0]), options.spares):
                fail(f"spare flop {plain(name)} has {pin} from {plain(driver[0] if driver[0] not in ('port', 'open', 'loop') else driver[1])}, not a spare tie cell")
    if spare_flops:
        say(f"scan_chains: {len(spare_flops)} spare flops ({options.spares}) off the chains, their clock and scan enable tied")
    say(f"scan_chains: {len(scan_flops)} scan flops on {len(trees)} clock trees ({', '.join(trees)}), "
        f"{len(chain_of)} on chains, lengths {min(lengths)} to {max(lengths)}")

    with open(options.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write("localparam bit INVERTED [CHAINS] = '{"
                     + ", ".join(str(int(bool(record and record['inverted']))) for record in chains) + "};\n")

    say(f"scan_chains: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for chain, record in enumerate(chains):
            if record is None:
                continue
            handle.write(f"\nchain {chain}\n")
            for position, (name, kind) in enumerate(record["stages"]):
                master, pins = netlist.instances[name]
                handle.write(f"  {position:5d}  {kind:5s}  {master:18s}  {clock_root(pin_bit(pins, 'CLK' if 'CLK' in pins else 'GATE_N')):40s}  {plain(name)}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

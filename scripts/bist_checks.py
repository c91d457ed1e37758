#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bist_checks.py    Timing-check verdicts of a routed BIST run
# ---------------------------------------------------------------------------

# Three kinds of setup or hold message are accepted and counted by name:
#   - D of the first stage of a listed crossing's synchronizer, which
#     samples a clock that wanders over every phase of its own
#   - SCD of a flop fed by a scan lockup latch, unselected because the bench
#     holds scan_en low for the whole run
#   - any flop or clock gate at the first rising edge of clk_core, where
#     data and scan_en are still settling from the start of the simulation
#     and no edge launched them
# Every other message fails the run. As in the scan shift check, the pin of
# a message is the one whose limit in the SDF equals the reported limit.
# Where D and SCD share that limit, a pin whose whole input cone starts at
# flops on the checked flop's own clock tree is ruled out, since the
# sign-off's timing covers that cone at the run's period in every mode.
# On a flop fed by a lockup latch, the run watches D and SCD (pin_watch.py),
# and a message whose data event falls on a change of exactly one of them
# belongs to that pin. A message whose pin is still not known is accepted
# only if each of its pins would be on its own.

import argparse
import bisect
import re
import sys
import tomllib
from collections import Counter, defaultdict

# No byte-code cache is left beside the scripts
sys.dont_write_bytecode = True

from cell_models import read_liberty
from delay_checks import limit_pins, read_messages, read_sdf
from scan_chains import cell_kinds, pin_bit, plain, read_netlist

SEQUENTIAL = ("flop", "scan_flop", "latch", "clock_gate")
SHOWN = 20


# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

class Structure:
    def __init__(self, netlist, kinds):
        self.kinds = kinds
        self.assigns = netlist.assigns
        self.instances = {plain(name): value for name, value in netlist.instances.items()}
        self.drivers = {}
        self.loads = defaultdict(list)
        for target, source in netlist.assigns.items():
            self.loads[source].append(("assign", target))
        for name, (master, pins) in self.instances.items():
            kind = kinds.get(master)
            if kind is None:
                continue
            for pin in kind["outputs"]:
                for bit in pins.get(pin, []):
                    self.drivers[bit] = name
            for pin in kind["inputs"]:
                for bit in pins.get(pin, []):
                    self.loads[bit].append((name, pin))

    def kind(self, name):
        return self.kinds.get(self.instances[name][0], {}).get("kind")

    def flops(self):
        return [name for name in self.instances if self.kind(name) in ("flop", "scan_flop")]

    def source(self, bit, through_gates=False):
        """Driving instance of a bit seen through assigns, buffers and
        inverters, and through clock gates if asked; a port or open net
        gives its own name."""
        seen = set()
        while bit not in seen:
            seen.add(bit)
            if bit in self.assigns:
                bit = self.assigns[bit]
                continue
            name = self.drivers.get(bit)
            if name is None:
                return f"net {plain(bit)}"
            master, pins = self.instances[name]
            kind = self.kinds[master]
            if kind["kind"] in ("buffer", "inverter"):
                bit = pin_bit(pins, kind["inputs"][0])
            elif kind["kind"] == "clock_gate" and through_gates:
                bit = pin_bit(pins, kind["clock"])
            else:
                return name
        return f"loop at {plain(bit)}"

    def clock_root(self, name):
        return self.source(pin_bit(self.instances[name][1], "CLK"), through_gates=True)

    def own_clock_cone(self, name, pin):
        """True if every path into the pin starts at a flop on the
        instance's own clock tree, through logic alone."""
        root = self.clock_root(name)
        seen = set()
        waiting = list(self.instances[name][1].get(pin, []))
        while waiting:
            bit = waiting.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.assigns:
                waiting.append(self.assigns[bit])
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                return False
            master, pins = self.instances[driver]
            kind = self.kinds[master]
            if kind["kind"] in ("flop", "scan_flop"):
                if self.clock_root(driver) != root:
                    return False
                continue
            if kind["kind"] in SEQUENTIAL:
                return False
            waiting.extend(bit for input_pin in kind["inputs"] for bit in pins.get(input_pin, []))
        return True

    def data_loads(self, bit):
        """Flops whose D input the bit reaches through logic alone."""
        reached = set()
        seen = {bit}
        waiting = [bit]
        while waiting:
            for name, pin in self.loads.get(waiting.pop(), []):
                if name == "assign":
                    targets = [pin]
                else:
                    master, pins = self.instances[name]
                    kind = self.kinds[master]
                    if kind["kind"] in ("flop", "scan_flop"):
                        if pin == "D":
                            reached.add(name)
                        continue
                    if kind["kind"] in SEQUENTIAL:
                        continue
                    targets = [bit for output in kind["outputs"] for bit in pins.get(output, [])]
                for target in targets:
                    if target not in seen:
                        seen.add(target)
                        waiting.append(target)
        return reached


def registers(structure, register):
    """Flops of a register of the RTL, by the net on their Q or their name."""
    pattern = re.compile(re.escape(register) + r"(\[\d+\])?$")
    found = []
    for name in structure.flops():
        pins = structure.instances[name][1]
        if pattern.match(plain(pin_bit(pins, "Q"))) or re.match(re.escape(register) + r"(\[\d+\])?(\$|$)", name):
            found.append(name)
    return found


def lockup_fed_flops(structure):
    """Scan flops whose SCD comes from a latch, with that latch."""
    fed = {}
    for name in structure.flops():
        if structure.kind(name) != "scan_flop":
            continue
        driver = structure.source(pin_bit(structure.instances[name][1], "SCD"))
        if driver in structure.instances and structure.kind(driver) == "latch":
            fed[name] = driver
    return fed


WATCH_HEADER = re.compile(r"^pin watch: (\d+) flops$")
WATCH_LINE = re.compile(r"^(\d+(?:\.\d+)?) (\S+) (D|SCD)$")


def read_watch(path, fail):
    """Times in ps at which each watched flop's D and SCD changed, and the
    count of flops that the watch names in its first line."""
    changes = defaultdict(lambda: defaultdict(list))
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no pin watch: {error}")
        return None, changes
    header = WATCH_HEADER.match(lines[0]) if lines else None
    if not header:
        fail(f"the pin watch {path} has no header line")
        return None, changes
    for number, line in enumerate(lines[1:], start=2):
        match = WATCH_LINE.match(line)
        if not match:
            fail(f"unparsed pin-watch line {number}: {line}")
            continue
        changes[match.group(2)][match.group(3)].append(float(match.group(1)))
    for pins in changes.values():
        for times in pins.values():
            times.sort()
    return int(header.group(1)), changes


def changed_at(times, at, tolerance):
    index = bisect.bisect_left(times, at - tolerance)
    return index < len(times) and times[index] <= at + tolerance


# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--pick", choices=["min", "typ", "max"], required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[crossing]] entries")
    parser.add_argument("--period", type=float, required=True, help="clk_core period of the run in ns")
    parser.add_argument("--watch", required=True, help="pin watch of the run (pin_watch.py)")
    parser.add_argument("--record", required=True)
    options = parser.parse_args()

    record = []
    problems = []

    def fail(text):
        problems.append(text)

    def finish(line):
        print(line)
        record.append(line)
        with open(options.record, "w") as handle:
            handle.write("\n".join(record) + "\n")
        sys.exit(1 if problems else 0)

    heading = f"{options.name}: {options.run}"
    try:
        with open(options.log) as handle:
            log = handle.read().splitlines()
        with open(options.config, "rb") as handle:
            crossings = tomllib.load(handle).get("crossing", [])
        structure = Structure(read_netlist(options.netlist), cell_kinds(read_liberty(options.liberty)))
        _, _, limits, _, _ = read_sdf(options.sdf, options.pick)
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the inputs: {error}")
        finish(f"{heading}, FAIL, cannot read the inputs: {error}")

    # -----------------------------------------------------------------------
    # First synchronizer stages and lockup latches
    # -----------------------------------------------------------------------

    first_stages = {}
    for crossing in crossings:
        if crossing.get("scheme") == "synchroniser":
            for register in crossing.get("from", []):
                launches = registers(structure, register)
                if not launches:
                    fail(f"the crossing's register {register} is no flop of the netlist")
                for launch in launches:
                    root = structure.clock_root(launch)
                    q = pin_bit(structure.instances[launch][1], "Q")
                    for name in structure.data_loads(q):
                        if structure.clock_root(name) != root:
                            first_stages[name] = f"samples {register}"
        elif crossing.get("scheme") == "reset":
            for register in crossing.get("to", []):
                stages = registers(structure, register)
                if not stages:
                    fail(f"the reset synchronizer stage {register} is no flop of the netlist")
                for name in stages:
                    first_stages[name] = f"samples {', '.join(crossing.get('from', []))}"
    if not first_stages:
        fail("no first synchronizer stage found for the crossings of the configuration")
    record.append(f"first synchronizer stages: "
                  + ", ".join(f"{name} ({reason})" for name, reason in sorted(first_stages.items())))

    lockup_fed = lockup_fed_flops(structure)
    record.append("flops fed by a lockup latch: "
                  + (", ".join(f"{name} (after {latch})" for name, latch in sorted(lockup_fed.items())) or "none"))

    watched, watch = read_watch(options.watch, fail)
    if watched is not None and watched != len(lockup_fed):
        fail(f"the pin watch names {watched} flops, the netlist has {len(lockup_fed)} fed by a lockup latch")
    unknown = sorted(set(watch) - set(lockup_fed))
    if unknown:
        fail(f"the pin watch names flops that no lockup latch feeds: {', '.join(unknown[:5])}")

    # -----------------------------------------------------------------------
    # Messages
    # -----------------------------------------------------------------------

    messages = read_messages(log, options.report, fail)
    if messages is None:
        finish(f"{heading}, FAIL, {problems[-1]}")
    rows, scale = messages
    tolerance = scale / 2

    # Flops on clk_core see their first edge before the second one at the port
    second_edge = 1.5 * options.period * 1000

    prefix = options.scope + "."
    accepted = Counter()
    others = []
    decided = 0
    for row in rows:
        name = row["instance"][len(prefix):] if row["instance"].startswith(prefix) else None
        at = int(row["t"]) * scale / 1000
        limit = round(int(row["limit"]) * scale)
        short = round(int(row["short_by"]) * scale)
        master = structure.instances.get(name, (None,))[0]
        timed = row["check"] in ("$setup", "$hold")
        pins = limit_pins(limits, name, row["check"], limit) if timed else []
        if len(pins) > 1 and master == row["cell"]:
            pins = [pin for pin in pins if not structure.own_clock_cone(name, pin)] or pins
        if len(pins) > 1 and name in lockup_fed:
            event = int(row["t_event"]) * scale
            changed = [pin for pin in pins if changed_at(watch[name][pin], event, tolerance)]
            if len(changed) == 1:
                pins = changed
                decided += 1
        if master is None:
            reason = "no instance of the netlist under the bench's dut"
        elif master != row["cell"]:
            reason = f"reported as {row['cell']}, the netlist has {master}"
        elif timed and name in first_stages and pins == ["D"]:
            accepted[f"first synchronizer stage {name}"] += 1
            continue
        elif timed and name in lockup_fed and pins == ["SCD"]:
            accepted[f"scan data while scan_en is low on {name}"] += 1
            continue
        elif timed and name in first_stages and name in lockup_fed and pins == ["D", "SCD"]:
            accepted[f"first synchronizer stage or scan data while scan_en is low on {name}"] += 1
            continue
        elif timed and int(row["t_ref"]) * scale < second_edge and structure.kind(name) in ("flop", "scan_flop", "clock_gate"):
            accepted["at the first clock edge"] += 1
            continue
        elif not timed:
            reason = "no setup or hold check"
        elif not pins:
            reason = f"limit {limit} ps matches no {row['check'][1:]} limit of the SDF"
        else:
            reason = f"{' or '.join(pins)}, limit {limit} ps, short by {short} ps"
        others.append(f"{row['check']} on {name or row['instance']} at {at:.3f} ns: {reason}")

    for number, text in enumerate(others):
        record.append(f"other: {text}")
        if number < SHOWN:
            print(f"{heading}: other: {text}")
    if len(others) > SHOWN:
        print(f"{heading}: {len(others) - SHOWN} more in {options.record}")
    for text in problems:
        print(f"{heading}: FAIL {text}")
        record.append(f"FAIL {text}")

    kinds = sorted(accepted.items(), key=lambda item: (item[0] == "at the first clock edge", item[0]))
    summary = (f"{heading}, {len(rows)} timing-check messages, {sum(accepted.values())} accepted"
               + (f" ({', '.join(f'{count} {kind}' for kind, count in kinds)})" if kinds else "")
               + f", {len(others)} other"
               + (f", {decided} placed on one pin by the pin watch" if decided else ""))
    if others or problems:
        fail("messages of no accepted kind")
        finish(f"{summary}, FAIL")
    finish(summary)


if __name__ == "__main__":
    main()

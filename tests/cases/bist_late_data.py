#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bist_late_data.py    Slow SDF with one functional flop's data made late
# ---------------------------------------------------------------------------

# Of the flops whose D comes straight from another flop on the same clock
# net and whose names match the pattern, the one with the least setup
# margin in the SDF gets a later wire into D. The delay puts the rising
# data change in the middle of the check window before the next edge, so
# the flop still takes the same bit at the same edge and the bench passes,
# but the simulator reports the setup of D. A larger delay would move the
# change past the edge and change what the flop holds.

import fnmatch
import re
import sys

# No byte-code cache is left beside the scripts
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")

from scan_chains import pin_bit, plain, read_netlist

netlist_path, sdf_in, sdf_out, pattern, period = sys.argv[1:6]
period = round(float(period) * 1000)

# ---------------------------------------------------------------------------
# Pairs of flops
# ---------------------------------------------------------------------------

netlist = read_netlist(netlist_path)
instances = {plain(name): pins for name, (master, pins) in netlist.instances.items() if "Q" in pins and "CLK" in pins}
launch_of = {pin_bit(pins, "Q"): name for name, pins in instances.items()}

pairs = []
for name, pins in instances.items():
    if "D" not in pins or not fnmatch.fnmatchcase(name, pattern):
        continue
    data = pin_bit(pins, "D")
    data = netlist.assigns.get(data, data)
    launch = launch_of.get(data)
    if launch and instances[launch]["CLK"] == pins["CLK"]:
        pairs.append((launch, name))
if not pairs:
    sys.exit(f"bist_late_data: no flop named {pattern} takes D straight from a flop on its own clock net")

# ---------------------------------------------------------------------------
# Delays and limits of the slow corner
# ---------------------------------------------------------------------------

def last_value(text):
    return round(float(re.search(r"\(([-0-9.:]+)\)", text).group(1).split(":")[-1]) * 1000)


with open(sdf_in) as handle:
    lines = handle.readlines()

wanted = {name for pair in pairs for name in pair}
cells = {}
wires = {}
instance = None
for number, line in enumerate(lines):
    match = re.match(r"\s*\(INSTANCE\s*(\S*?)\s*\)\s*$", line)
    if match:
        instance = match.group(1).replace("\\", "")
        continue
    match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$", line)
    if match:
        sink = match.group(2).replace("\\", "")
        if sink.rsplit("/", 1)[0] in wanted:
            wires[sink] = (number, match.group(1).replace("\\", ""), last_value(match.group(3)))
        continue
    if instance in wanted:
        record = cells.setdefault(instance, {})
        match = re.match(r"\s*\(IOPATH CLK Q (.*)$", line)
        if match and "rise" not in record:
            record["rise"] = last_value(match.group(1))
        match = re.match(r"\s*\((SETUP|HOLD) \(posedge D\) \(posedge CLK\) (.*)$", line)
        if match:
            record[match.group(1).lower()] = last_value(match.group(2))

# Data change at the capturing flop after the launching edge, from the
# shared clock net
candidates = []
for launch, capture in pairs:
    try:
        clock_in = wires[f"{launch}/CLK"]
        clock_out = wires[f"{capture}/CLK"]
        data = wires[f"{capture}/D"]
        arrival = clock_in[2] + cells[launch]["rise"] + data[2] - clock_out[2]
        setup, hold = cells[capture]["setup"], cells[capture]["hold"]
    except KeyError:
        continue
    if data[1] != f"{launch}/Q" or clock_in[1] != clock_out[1]:
        continue
    candidates.append((period - setup - arrival, launch, capture, arrival, setup, hold, data[0]))
if not candidates:
    sys.exit("bist_late_data: the SDF gives no clock and data delays for any pair")

margin, launch, capture, arrival, setup, hold, line_number = min(candidates)
delay = period - (setup - hold) // 2 - arrival

# ---------------------------------------------------------------------------
# Edited copy
# ---------------------------------------------------------------------------

head, values = re.match(r"(\s*\(INTERCONNECT\s+\S+\s+\S+\s+)(.*)$", lines[line_number], re.S).groups()
lines[line_number] = head + re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + delay / 1000:.3f}", values)
with open(sdf_out, "w") as handle:
    handle.writelines(lines)

print(f"bist_late_data: {capture} after {launch}, D rises {arrival} ps after the clock edge, "
      f"setup margin {margin} ps at {period} ps, window {-setup} to {hold} ps before the next edge; "
      f"D wire delayed by {delay} ps")
print(f"victim {capture}")

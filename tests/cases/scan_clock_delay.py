#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_clock_delay.py    Fast SDF with one scan flop's clock made late
# ---------------------------------------------------------------------------

# Of the chain flops whose scan input comes straight from the flop before
# them on the same clock net, and whose functional input is another net, the
# one with the least hold margin in the SDF gets a later clock. The delay puts the rising scan data change in the
# middle of its check window, so the hold of SCD fails by half the window.
# The kit's hold limits are negative, so the window closes before the clock
# edge, and the simulator reports the violation as a $setup of that flop.
# A larger delay would move the change out of the window: the flop would
# then take the new bit without any message.

import re
import sys

# No byte-code cache is left beside the scripts
sys.dont_write_bytecode = True
sys.path.insert(0, "scripts")

from scan_chains import plain, read_netlist

netlist_path, chains_path, sdf_in, sdf_out = sys.argv[1:5]

# ---------------------------------------------------------------------------
# Pairs of chain flops
# ---------------------------------------------------------------------------

order = []
with open(chains_path) as handle:
    for line in handle:
        fields = line.split()
        if line.startswith("chain "):
            order.append(None)
        elif len(fields) == 5 and fields[0].isdigit():
            order.append((fields[1], fields[4]))

netlist = read_netlist(netlist_path)
instances = {plain(name): pins for name, (_, pins) in netlist.instances.items()}

pairs = []
for previous, current in zip(order, order[1:]):
    if not previous or not current or previous[0] != "flop" or current[0] != "flop":
        continue
    launch, capture = instances[previous[1]], instances[current[1]]
    if capture["SCD"] == launch["Q"] and capture["CLK"] == launch["CLK"] and capture["D"] != capture["SCD"]:
        pairs.append((previous[1], current[1]))
if not pairs:
    sys.exit("scan_clock_delay: no chain flop takes its scan input straight from the flop before it")

# ---------------------------------------------------------------------------
# Delays and limits of the fast corner
# ---------------------------------------------------------------------------

def first_value(text):
    return round(float(re.search(r"\(([-0-9.]+)", text).group(1)) * 1000)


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
            wires[sink] = (number, match.group(1).replace("\\", ""), first_value(match.group(3)))
        continue
    if instance in wanted:
        record = cells.setdefault(instance, {})
        match = re.match(r"\s*\(IOPATH CLK Q (.*)$", line)
        if match and "rise" not in record:
            record["rise"] = first_value(match.group(1))
        match = re.match(r"\s*\((SETUP|HOLD) \(posedge SCD\) \(posedge CLK\) (.*)$", line)
        if match:
            record[match.group(1).lower()] = first_value(match.group(2))

# Data change and clock edge at the capturing flop, from the shared clock net
candidates = []
for launch, capture in pairs:
    try:
        clock_in = wires[f"{launch}/CLK"]
        clock_out = wires[f"{capture}/CLK"]
        data = wires[f"{capture}/SCD"]
        arrival = clock_in[2] + cells[launch]["rise"] + data[2] - clock_out[2]
        setup, hold = cells[capture]["setup"], cells[capture]["hold"]
    except KeyError:
        continue
    if data[1] != f"{launch}/Q" or clock_in[1] != clock_out[1]:
        continue
    candidates.append((arrival - hold, launch, capture, arrival, setup, hold, clock_out[0]))
if not candidates:
    sys.exit("scan_clock_delay: the SDF gives no clock and scan data delays for any pair")

margin, launch, capture, arrival, setup, hold, line_number = min(candidates)
delay = arrival + (setup - hold) // 2

# ---------------------------------------------------------------------------
# Edited copy
# ---------------------------------------------------------------------------

head, values = re.match(r"(\s*\(INTERCONNECT\s+\S+\s+\S+\s+)(.*)$", lines[line_number], re.S).groups()
lines[line_number] = head + re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group(0)) + delay / 1000:.3f}", values)
with open(sdf_out, "w") as handle:
    handle.writelines(lines)

print(f"scan_clock_delay: {capture} after {launch}, SCD rises {arrival} ps after its clock edge, "
      f"hold margin {margin} ps, window {-setup} to {hold} ps; clock delayed by {delay} ps")
print(f"victim {capture}")

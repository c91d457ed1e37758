#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_out_late.py    SDF with one scan output wire made late
# ---------------------------------------------------------------------------

# The wire to the named scan_out port gets the given delay on top of its
# own, so that the port changes after the bench's falling-edge strobe.

import re
import sys

sdf_path, port, extra_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(sdf_path) as handle:
    lines = handle.readlines()

pattern = re.compile(r"(\s*\(INTERCONNECT\s+\S+\s+" + re.escape(port) + r"\s+)(.*)$", re.S)
edited = 0
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        values = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + extra_ns:.3f}", match.group(2))
        lines[number] = match.group(1) + values
        edited += 1
if edited != 1:
    sys.exit(f"scan_out_late: {edited} wires end on {port}, expected one")

with open(sdf_path, "w") as handle:
    handle.writelines(lines)
print(f"scan_out_late: wire to {port} delayed by {extra_ns:.1f} ns")

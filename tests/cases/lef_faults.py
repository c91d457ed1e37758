#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_faults.py    LEF abstract with a moved pin and an open layer
# ---------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.readlines()

# hit_valid moves 10 um north along its edge
pin = None
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    elif pin == "hit_valid" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        lines[number] = re.sub(r"RECT .*;", f"RECT  {x0:g} {y0 + 10:g} {x1:g} {y1 + 10:g} ;", line)
        moved += 1

# The Metal3 obstruction is left out
dropped = 0
start = next(number for number, line in enumerate(lines) if line.split() == ["OBS"])
number = start
while number < len(lines) and lines[number].split() != ["END"]:
    if lines[number].split() == ["LAYER", "Metal3", ";"]:
        lines[number] = ""
        number += 1
        while lines[number].split()[:1] == ["RECT"]:
            lines[number] = ""
            number += 1
        dropped += 1
        continue
    number += 1

if moved != 1 or dropped != 1:
    sys.exit(f"lef_faults: moved {moved} pin shapes and dropped {dropped} obstructions, expected one of each")
with open(target, "w") as handle:
    handle.writelines(lines)

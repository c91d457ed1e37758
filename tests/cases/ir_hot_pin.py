#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_hot_pin.py    Rail voltages with one pin far below the supply
# ---------------------------------------------------------------------------

import sys

source, target, volts = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    lines = handle.readlines()
fields = lines[1].rstrip("\n").split(",")
fields[5] = volts
lines[1] = ",".join(fields) + "\n"
with open(target, "w") as handle:
    handle.writelines(lines)

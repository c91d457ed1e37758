#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spef_drop_net.py    SPEF with the parasitics of one net left out
# ---------------------------------------------------------------------------

import sys

source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]

names = {}
dropped = 0
with open(source) as reader, open(target, "w") as writer:
    skipping = False
    for line in reader:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        if words[:1] == ["*D_NET"] and names.get(words[1], words[1]) == net:
            skipping = True
            dropped += 1
        if not skipping:
            writer.write(line)
        elif words[:1] == ["*END"]:
            skipping = False

if dropped != 1:
    sys.exit(f"spef_drop_net: {dropped} nets named {net}, expected one")

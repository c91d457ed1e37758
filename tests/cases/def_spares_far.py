#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_spares_far.py    Final DEF copy without spares near engine 0's drop
# ---------------------------------------------------------------------------

# Every spare within 250 um of engine 0's mask registers moves 500 um north,
# so no spare is left near that engine's drop logic. The spare check must
# fail on engine 0 alone.

import math
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
place = re.compile(r"(-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")

registers = [(int(found.group(3)), int(found.group(5))) for found in place.finditer(text, start, end)
             if re.match(r"u_sequencer\.gen_control\\\[0\\\]\.mask\\\[", found.group(2))]
if not registers:
    sys.exit("def_spares_far: engine 0's mask registers are missing")
centre = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))

moved = 0
pieces = []
cursor = start
for found in place.finditer(text, start, end):
    x, y = int(found.group(3)), int(found.group(5))
    if found.group(2).startswith("spare_") and math.dist((x, y), centre) <= 250000:
        pieces.append(text[cursor:found.start(5)] + str(y + 500000))
        cursor = found.end(5)
        moved += 1
pieces.append(text[cursor:])
open(target, "w").write(text[:start] + "".join(pieces))
print(f"def_spares_far: {moved} spare cells moved 500 um north of engine 0's drop logic")

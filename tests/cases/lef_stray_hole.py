#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_stray_hole.py    LEF abstract with a hole away from any pin
# ---------------------------------------------------------------------------

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
width, height = float(size[1]), float(size[3])

# A 2 um square at the die centre is cut out of the Metal3 obstruction
hole = (width / 2 - 1, height / 2 - 1, width / 2 + 1, height / 2 + 1)
LAYER = "Metal3"


def pieces(rect):
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or x0 >= hx1 or hy0 >= y1 or y0 >= hy1:
        return [rect]
    cut = [(x0, y0, x1, max(y0, hy0)), (x0, min(y1, hy1), x1, y1),
           (x0, max(y0, hy0), max(x0, hx0), min(y1, hy1)), (min(x1, hx1), max(y0, hy0), x1, min(y1, hy1))]
    return [piece for piece in cut if piece[2] > piece[0] and piece[3] > piece[1]]


start = lines.index("  OBS")
end = lines.index("  END", start)
layer = None
cut = 0
output = lines[:start + 1]
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    if layer != LAYER or words[:1] != ["RECT"]:
        output.append(line)
        continue
    rect = tuple(float(value) for value in words[1:5])
    parts = pieces(rect)
    if parts == [rect]:
        output.append(line)
        continue
    cut += 1
    output += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in parts]

if cut != 1:
    sys.exit(f"lef_stray_hole: the hole cut {cut} {LAYER} obstructions, expected one")
with open(target, "w") as handle:
    handle.write("\n".join(output + lines[end:]))

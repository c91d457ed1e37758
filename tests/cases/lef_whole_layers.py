#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_whole_layers.py    LEF abstract with whole-layer obstructions, as in 1.0
# ---------------------------------------------------------------------------

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
width, height = size[1], size[3]

# Each obstructed layer keeps one rectangle over the whole die
start = lines.index("  OBS")
end = lines.index("  END", start)
layers = [line for line in lines[start + 1:end] if line.split()[:1] == ["LAYER"]]
if not layers:
    sys.exit("lef_whole_layers: the abstract has no obstructed layer")
obstructions = []
for layer in layers:
    obstructions += [layer, f"     RECT  0 0 {width} {height} ;"]

with open(target, "w") as handle:
    handle.write("\n".join(lines[:start + 1] + obstructions + lines[end:]))

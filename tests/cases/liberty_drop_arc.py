#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_drop_arc.py    View copy without the setup arc of seed_valid
# ---------------------------------------------------------------------------

# The copy drops the setup arc of seed_valid to clk_core and nothing else,
# so that the read-back must find seed_valid without a setup check.

import re
import sys

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

pin = re.search(r'\n    pin\("seed_valid"\) \{\n.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit(f"liberty_drop_arc: no pin seed_valid in {source}")

# A timing group closes at six spaces of indent
groups = list(re.finditer(r'      timing\(\) \{\n.*?\n      \}\n', pin.group(0), re.S))
setup = [group for group in groups
         if 'related_pin : "clk_core";' in group.group(0) and "timing_type : setup_rising;" in group.group(0)]
if len(setup) != 1:
    sys.exit(f"liberty_drop_arc: expected one setup arc of seed_valid to clk_core, found {len(setup)}")

block = pin.group(0)
block = block[:setup[0].start()] + block[setup[0].end():]
with open(output, "w") as handle:
    handle.write(text[:pin.start()] + block + text[pin.end():])
print(f"liberty_drop_arc: wrote {output} without the setup arc of seed_valid to clk_core")

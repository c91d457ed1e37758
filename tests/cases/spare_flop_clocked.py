#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_flop_clocked.py    Layout netlist with a clocked spare flop
# ---------------------------------------------------------------------------

# The first spare flop takes its clock from the clock pin of the sequencer's
# first stop register, as if the stitch or the tree had taken it. The chain
# trace must fail on that flop alone.

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()

def clock_pin(instance):
    """Span of the net on the CLK pin of an instance."""
    found = re.search(instance + r"\s*\((.*?)\);", text, re.S)
    if not found:
        return None
    pin = re.compile(r"\.CLK\(([^)]+)\)").search(text, found.start(1), found.end(1))
    return pin.span(1) if pin else None


register = clock_pin(r"\\u_sequencer\.gen_control\[0\]\.stop\S*")
spare = clock_pin(r"sg13g2_sdfrbpq_1 spare_00_dff")
if not register or not spare:
    sys.exit("spare_flop_clocked: the stop register or the first spare flop is missing")

clock = text[register[0]:register[1]]
open(netlist_out, "w").write(text[:spare[0]] + clock + text[spare[1]:])
print(f"spare_flop_clocked: spare_00_dff clocked from {clock.strip()}")

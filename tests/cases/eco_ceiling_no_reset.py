#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_ceiling_no_reset.py    ECO netlist copy with CHI_CEILING bit 0 unreset
# ---------------------------------------------------------------------------

# The registers reset synchronously, so the reset lies in each flop's D logic
# and RESET_B is tied high. A multiplexer in front of the D pin of bit 0 feeds
# the flop its own output while the synchronized core reset is low, which
# leaves that bit as a register without reset would be. The reset check must
# then fail on the read-back of CHI_CEILING alone.

import re
import sys

FLOP  = r"\u_config.chi_ceiling[0]$"
RESET = r"\u_rst_core_sync.stage2_q"
CASE  = "reset_x_case"

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

statements = list(re.finditer(r"(?m)^\s*sg13g2_\w+\s+" + re.escape(FLOP) + r"\S*\s*\([^;]*;", text))
if len(statements) != 1:
    sys.exit(f"eco_ceiling_no_reset: expected one flop {FLOP}* in {source}, found {len(statements)}")
statement = statements[0]
pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement.group(0)))
if "D" not in pins or "Q" not in pins:
    sys.exit(f"eco_ceiling_no_reset: {FLOP}* has no D or Q pin in {source}")
if not re.search(r"\.Q\(\s*" + re.escape(RESET) + r"\s*\)", text):
    sys.exit(f"eco_ceiling_no_reset: no flop drives {RESET} in {source}")

# Escaped names keep the space that ends them
def net(name):
    return name + " " if name.startswith("\\") else name

flop = re.sub(r"\.D\([^()]*\)", f".D({CASE}_d)", statement.group(0), count=1)
mux = (f" wire {CASE}_d;\n"
       f" sg13g2_mux2_1 {CASE} (.A0({net(pins['Q'])}),\n"
       f"    .A1({net(pins['D'])}),\n"
       f"    .S({net(RESET)}),\n"
       f"    .X({CASE}_d));\n")
text = text[:statement.start()] + "\n" + mux + flop + text[statement.end():]

with open(output, "w") as handle:
    handle.write(text)
print(f"eco_ceiling_no_reset: wrote {output} with {FLOP}* held through the core reset")

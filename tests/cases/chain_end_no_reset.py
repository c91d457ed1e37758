#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# chain_end_no_reset.py    Netlist copy with one chain-end flop unreset
# ---------------------------------------------------------------------------

# The registers reset synchronously, so the reset lies in each flop's D logic
# and RESET_B is tied high. A multiplexer in front of the named flop's D pin
# feeds the flop its own output while the synchronized core reset is low,
# which leaves it as a register without reset would be. Its scan output then
# holds X after every reset from X.

import re
import sys

RESET = r"\u_rst_core_sync.stage2_q"
CASE  = "reset_x_case"

source, output, flop = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

name = "\\" + flop + "$"
statements = list(re.finditer(r"(?m)^\s*sg13g2_\w+\s+" + re.escape(name) + r"\S*\s*\([^;]*;", text))
if len(statements) != 1:
    sys.exit(f"chain_end_no_reset: expected one flop {name}* in {source}, found {len(statements)}")
statement = statements[0]
pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement.group(0)))
if "D" not in pins or "Q" not in pins:
    sys.exit(f"chain_end_no_reset: {name}* has no D or Q pin in {source}")
if not re.search(r"\.Q\(\s*" + re.escape(RESET) + r"\s*\)", text):
    sys.exit(f"chain_end_no_reset: no flop drives {RESET} in {source}")

# Escaped names keep the space that ends them
def net(name):
    return name + " " if name.startswith("\\") else name

held = re.sub(r"\.D\([^()]*\)", f".D({CASE}_d)", statement.group(0), count=1)
mux = (f" wire {CASE}_d;\n"
       f" sg13g2_mux2_1 {CASE} (.A0({net(pins['Q'])}),\n"
       f"    .A1({net(pins['D'])}),\n"
       f"    .S({net(RESET)}),\n"
       f"    .X({CASE}_d));\n")
text = text[:statement.start()] + "\n" + mux + held + text[statement.end():]

with open(output, "w") as handle:
    handle.write(text)
print(f"chain_end_no_reset: wrote {output} with {flop} held through the core reset")

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_unbound.py    ECO netlist with one moved load put back
# ---------------------------------------------------------------------------

# The first load that the spare patch moved goes back onto its old net in a
# copy of the netlist, so that one engine reads the old drop there again.

import re
import sys

source, patch, target = sys.argv[1:4]


def plain(word):
    return word.strip("{}").replace("\\[", "[").replace("\\]", "]")


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


moves = [line.split() for line in open(patch) if line.startswith("move ")]
if not moves:
    sys.exit(f"spare_unbound: FAIL, no moved load in {patch}")
load, pin, old, new = (plain(word) for word in moves[0][1:5])

text = open(source).read()
statement = re.compile(r"(\n\s*\S+\s+" + re.escape(verilog(load)) + r"\s*\()(.*?)(\);)", re.S)
match = statement.search(text)
if not match:
    sys.exit(f"spare_unbound: FAIL, no cell {load} in {source}")
pins, count = re.subn(r"\." + pin + r"\(" + re.escape(verilog(new).strip()) + r"\s*\)",
                      f".{pin}({verilog(old)})", match.group(2))
if count != 1:
    sys.exit(f"spare_unbound: FAIL, {load}/{pin} is not on {new}")
open(target, "w").write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"spare_unbound: {load}/{pin} put back from {new} onto {old}")

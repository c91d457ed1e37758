#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_faults.py    Layout netlist with two scan faults
# ---------------------------------------------------------------------------

# Two flops three places apart in chain 3 swap their scan inputs, which cuts
# the flops between them out of the chain into a loop of their own. The ring
# node's data clock gate loses its test enable, which is tied low, so its
# flops stop shifting. The trace must fail on the first fault and the shift
# simulation on the second.

import re
import sys

CHAIN = 3
FIRST = 200
SECOND = 203
GATE = "u_ring_node.u_data_gate.u_cell"

netlist_in, report, netlist_out = sys.argv[1:4]

# Chain order from the trace report of the intact netlist
order = []
with open(report) as handle:
    inside = False
    for line in handle:
        if line.strip() == f"chain {CHAIN}":
            inside = True
        elif line.startswith("chain "):
            inside = False
        elif inside and line.strip():
            fields = line.split()
            if fields[1] == "flop":
                order.append(fields[-1])
if len(order) <= SECOND:
    sys.exit(f"scan_faults: chain {CHAIN} has {len(order)} flops in {report}, too few for the case")

with open(netlist_in) as handle:
    text = handle.read()


def statement(name):
    """Span of the instance statement of a flat name, escaped or not."""
    pattern = r"(?m)^\s*\S+\s+" + (re.escape("\\" + name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\b") + r"[^;]*;"
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        sys.exit(f"scan_faults: found {len(matches)} instances named {name}")
    return matches[0].span()


def pin(span, name):
    match = re.compile(r"\." + name + r"\(([^()]*)\)").search(text, *span)
    if not match:
        sys.exit(f"scan_faults: no pin {name} in '{text[span[0]:span[0] + 80].strip()}'")
    return match.span(1)


first, second = order[FIRST], order[SECOND]
first_scd = pin(statement(first), "SCD")
second_scd = pin(statement(second), "SCD")
gate_sce = pin(statement(GATE), "SCE")

# Edits from the end of the text backwards, so that earlier offsets hold
edits = [(first_scd, text[slice(*second_scd)]), (second_scd, text[slice(*first_scd)]), (gate_sce, "1'b0")]
for (start, end), replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]

with open(netlist_out, "w") as handle:
    handle.write(text)
print(f"scan_faults: {first} and {second} of chain {CHAIN} swap scan inputs, {GATE} has its test enable tied low")

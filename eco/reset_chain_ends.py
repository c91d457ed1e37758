#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_chain_ends.py    Scan outputs that the reset check judges
# ---------------------------------------------------------------------------

# The chain report of scripts/scan_chains.py lists each chain's stages from
# scan_in to scan_out, so the last stage of a chain drives its scan_out in
# function mode. Each such register is looked up in the table of chain ends.

import argparse
import re
import sys


def fail(message):
    print(f"reset_chain_ends: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--mask", required=True)
options = parser.parse_args()

# Table of chain-end registers
table = {}
try:
    with open(options.table) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            if len(fields) != 3 or fields[0] not in ("reset", "none"):
                fail(f"{options.table} line {number} not understood: {text}")
            table[fields[1]] = (fields[0], fields[2])
except OSError as error:
    fail(f"cannot read the table: {error}")

# Last stage of each chain in the report
last = {}
chain = None
try:
    with open(options.report) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+)$", line)
            if header:
                chain = int(header.group(1))
                continue
            fields = line.split()
            if chain is not None and len(fields) >= 5 and fields[0].isdigit():
                last[chain] = (fields[1], fields[-1])
except OSError as error:
    fail(f"cannot read the chain report: {error}")

# Judged outputs
mask = 0
for chain in range(options.chains):
    if chain not in last:
        fail(f"chain {chain} has no stage at scan_out[{chain}] in {options.report}")
    kind, name = last[chain]
    register = re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])
    if kind != "flop" or register not in table:
        fail(f"scan_out[{chain}]: chain {chain} ends on the {kind} {name}, which {options.table} does not list")
    reset, what = table[register]
    bit = name.split("$", 1)[0]
    if reset == "reset":
        mask |= 1 << chain
        print(f"reset_chain_ends: scan_out[{chain}] judged, chain {chain} ends on {bit}, {what}")
    else:
        print(f"reset_chain_ends: scan_out[{chain}] left out, chain {chain} ends on {bit}, "
              f"{what}, which the RTL leaves without reset")

with open(options.mask, "w") as handle:
    handle.write(f"{mask}\n")
print(f"reset_chain_ends: {bin(mask).count('1')} of {options.chains} scan outputs judged")

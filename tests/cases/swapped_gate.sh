#!/bin/sh
# ---------------------------------------------------------------------------
# swapped_gate.sh    Netlist with one NAND gate turned into a NOR
# ---------------------------------------------------------------------------
set -e
awk 'done != 1 && /^ sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' "$1" > "$2"
cmp -s "$1" "$2" && { echo "swapped_gate: no NAND gate found in $1"; exit 1; }
exit 0

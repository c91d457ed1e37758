#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# seg_valid_no_reset.py    Segment output copy with seg_valid unreset
# ---------------------------------------------------------------------------

# The copy drops only the reset of seg_valid in the output register, so that
# the reset check must fail on seg_valid and on nothing else.

import sys

RESET_BRANCH = (
    "        if (!rst_n) begin\n"
    "            seg_valid <= 1'b0;\n"
    "            seg_data  <= 64'd0;\n"
)
WITHOUT_VALID = (
    "        if (!rst_n) begin\n"
    "            seg_data  <= 64'd0;\n"
)

source, output = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

count = text.count(RESET_BRANCH)
if count != 1:
    sys.exit(f"seg_valid_no_reset: expected one reset branch of seg_valid in {source}, found {count}")

with open(output, "w") as handle:
    handle.write(text.replace(RESET_BRANCH, WITHOUT_VALID))
print(f"seg_valid_no_reset: wrote {output} with seg_valid left without reset")

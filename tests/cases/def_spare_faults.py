#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_spare_faults.py    Final DEF copy with a used spare and two faults
# ---------------------------------------------------------------------------

# The first cluster's NAND2 takes input A from the first signal net, which
# counts it as used. The second cluster's inverter moves one site east and
# the first inverter of the design becomes an sg13g2_inv_2. The spare count
# must report the used spare and fail on the moved and the resized cell.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets = text.index("\nNETS ")

pin = "( spare_00_nand2 A )"
at = text.index(pin, nets)
text = text[:at] + text[at + len(pin):]
first_net = re.compile(r"\n\s*- (?!spare_)(\S+) ").search(text, nets)
text = text[:first_net.end()] + pin + " " + text[first_net.end():]

inverter = re.compile(r"(- spare_01_inv sg13g2_inv_1 \+ (?:PLACED|FIXED) \( )(\d+)").search(text)
text = text[:inverter.start(2)] + str(int(inverter.group(2)) + 480) + text[inverter.end(2):]

design = re.compile(r"- (?!spare_)\S+ (sg13g2_inv_1) ").search(text, text.index("\nCOMPONENTS "))
text = text[:design.start(1)] + "sg13g2_inv_2" + text[design.end(1):]

open(target, "w").write(text)
print(f"def_spare_faults: spare_00_nand2 A on {first_net.group(1)}, spare_01_inv moved, {design.group(0).split()[1]} resized")

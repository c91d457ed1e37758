# ---------------------------------------------------------------------------
# gds_cell_moved.py    GDS copy with one standard cell moved
# ---------------------------------------------------------------------------

# The first inverter instance of the top cell moves one site east, as a
# change that is not metal-only would. The mask comparison must fail on the
# front-end layers.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

moved = None
for instance in top.each_inst():
    if instance.cell.name == "sg13g2_inv_1":
        moved = instance
        break
if moved is None:
    sys.exit("gds_cell_moved: no sg13g2_inv_1 in the top cell")

site = int(round(0.48 / layout.dbu))
moved.transform(db.Trans(site, 0))
layout.write(target)
print(f"gds_cell_moved: one sg13g2_inv_1 moved 0.48 um east, now at {moved.trans}")

# ---------------------------------------------------------------------------
# gds_pins.py    Block pins drawn on their metal's drawing datatype
# ---------------------------------------------------------------------------

# DRC and LVS read a metal on its drawing datatype only, so a pin shape that
# the merge wrote on the pin datatype alone would be no metal to them. Each
# such part of a top-cell pin is added on the drawing datatype of its layer.
# Arguments by klayout -rd: input_gds, output_gds, pin_datatype and
# drawing_datatype.

import pya

layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
pin_datatype = int(pin_datatype)
drawing_datatype = int(drawing_datatype)

pins = 0
added = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype or top.shapes(index).is_empty():
        continue
    drawing = layout.layer(info.layer, drawing_datatype)
    pin_region = pya.Region(top.shapes(index))
    missing = pin_region - pya.Region(top.begin_shapes_rec(drawing))
    top.shapes(drawing).insert(missing)
    pins += pin_region.count()
    added += missing.count()
    print(f"gds_pins: layer {info.layer}: {pin_region.count()} pin shapes, {missing.count()} added on datatype {drawing_datatype}")

if pins == 0:
    raise SystemExit(f"gds_pins: the top cell {top.name} has no shapes on pin datatype {pin_datatype}")

layout.write(output_gds)
print(f"gds_pins: {pins} pin shapes, {added} drawn anew, written to {output_gds}")

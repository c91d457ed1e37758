# ---------------------------------------------------------------------------
# eco_picture.py    The ECO's cells over the 1.0 placement
# ---------------------------------------------------------------------------

# Run in KLayout: klayout -zz -r eco/eco_picture.py -rd def_file=FILE
# -rd lefs="FILES" -rd cell_list=FILE -rd png=FILE [-rd height=800]

import re

import pya

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

# A cell is a pixel or two at this scale, so each ECO cell gets a marker of
# this size in um around its centre
MARKER_UM = 7.0


def read_sizes(lefs):
    sizes, blocks, macro = {}, set(), None
    for lef in lefs:
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks


def read_def(path):
    units, die, cells, inside = 1000, None, {}, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)][:4]
            elif text.startswith("COMPONENTS"):
                inside = True
            elif text.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if die is None or not cells:
        raise SystemExit(f"eco_picture: FAIL, no die or no placed cells in {path}")
    return units, die, cells


sizes, blocks = read_sizes(lefs.split())
units, die, cells = read_def(def_file)
new_cells = [line.strip().replace("\\", "") for line in open(cell_list) if line.strip()]
missing = [name for name in new_cells if name not in cells]
if missing:
    raise SystemExit(f"eco_picture: FAIL, {len(missing)} ECO cells not in the DEF, such as {missing[:3]}")

# Layers
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("segment_fitter")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)

x0, y0, x1, y1 = die
top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
new_set = set(new_cells)
old_count = 0
half = round(MARKER_UM * units / 2)
for name, (master, x, y, orient) in cells.items():
    if PHYSICAL.match(master) or master not in sizes:
        continue
    width, length = (round(size * units) for size in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, length = length, width
    box = pya.Box(x, y, x + width, y + length)
    if master in blocks:
        top.shapes(macro_layer).insert(box)
    elif name in new_set:
        centre = box.center()
        top.shapes(new_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    else:
        top.shapes(old_layer).insert(box)
        old_count += 1

# Legend beside the die
step = (y1 - y0) // 22
size = step * 6 // 10
legend_x = x1 + step
entries = [(old_layer, f"cells of 1.0.1 ({old_count})"), (new_layer, f"cells of the ECO ({len(new_cells)})"),
           (macro_layer, "SRAM macro")]
for row, (layer, label) in enumerate(entries):
    y = y1 - step * (row + 1)
    top.shapes(layer).insert(pya.Box(legend_x, y, legend_x + size, y + size))
    text = pya.Text(label, legend_x + size + step // 3, y + size // 2)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# View
view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "segment_fitter"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0.1")
view.set_config("apply-text-trans", "false")

for layer, fill, frame, solid in [(old_layer, 0xc8c8c8, 0xc8c8c8, True), (new_layer, 0xd62728, 0xd62728, True),
                                  (macro_layer, 0xffffff, 0x000000, False), (die_layer, 0xffffff, 0x000000, False),
                                  (text_layer, 0x000000, 0x000000, False)]:
    node = pya.LayerProperties()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0 if solid else 1
    node.width = 1 if solid else 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()

height = int(globals().get("height", 800))
margin = step // 2
area = pya.DBox(x0 - margin, y0 - margin, x1 + step * 9, y1 + margin).transformed(pya.DCplxTrans(1.0 / units))
view.zoom_box(area)
view.save_image_with_options(png, int(height * area.width() / area.height()), height, 0, 1, 0, area, False)
print(f"eco_picture: {png}, {len(new_cells)} ECO cells over {old_count} cells of 1.0.1")

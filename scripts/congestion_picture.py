# ---------------------------------------------------------------------------
# congestion_picture.py    Global-route congestion over the macros
# ---------------------------------------------------------------------------

# Run in KLayout: klayout -zz -r scripts/congestion_picture.py
# -rd def_file=FILE -rd lefs="FILES" -rd report=FILE -rd png=FILE
# [-rd height=800]. Each gcell edge of the router's congestion report is
# drawn in the colour of its excess over the adjusted capacity, and the
# horizontal and vertical excess of the report is printed.

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

BANDS = [(1, 0xf2c14e, "1 track over"), (3, 0xe8772e, "2 to 3 over"), (6, 0xc0392b, "4 to 6 over"),
         (10 ** 6, 0x5b0a0a, "7 or more over")]
ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\s+srcs:[^\n]*\n\s+"
                   r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(text):
    print(f"congestion_picture: FAIL, {text}")
    sys.exit(1)


def read_macros(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    units = die = None
    macros = []
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for master, x, y, orient in re.findall(r"- \S+ (RM_\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        width, length = (round(size * units) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, length = length, width
        macros.append((int(x), int(y), int(x) + width, int(y) + length))
    if not macros:
        fail(f"no macros in {path}")
    return units, die, macros


with open(report) as handle:
    report_text = handle.read()
entries = ENTRY.findall(report_text)
if report_text.count("violation type:") != len(entries):
    fail(f"{report_text.count('violation type:') - len(entries)} entries of {report} not read")
units, die, macros = read_macros(def_file, lefs.split())

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
macro_layer = layout.layer(30, 0)
die_layer = layout.layer(31, 0)
text_layer = layout.layer(32, 0)

x0, y0, x1, y1 = die
top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
for box in macros:
    top.shapes(macro_layer).insert(pya.Box(*box))

excess = {"Horizontal": 0, "Vertical": 0}
edges = {"Horizontal": 0, "Vertical": 0}
for kind, capacity, usage, over, bx0, by0, bx1, by1 in entries:
    over = int(over)
    excess[kind] += over
    edges[kind] += 1
    band = next(index for index, (limit, _, _) in enumerate(BANDS) if over <= limit)
    box = pya.Box(round(float(bx0) * units), round(float(by0) * units), round(float(bx1) * units), round(float(by1) * units))
    top.shapes(band_layers[band]).insert(box.enlarged(round(2.0 * units)))

step = (y1 - y0) // 22
size = step * 6 // 10
legend_x = x1 + step
for row, (layer, (_, _, label)) in enumerate(zip(band_layers, BANDS)):
    y = y1 - step * (row + 1)
    top.shapes(layer).insert(pya.Box(legend_x, y, legend_x + size, y + size))
    text = pya.Text(label, legend_x + size + step // 3, y + size // 2)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0.1")
view.set_config("apply-text-trans", "false")


def add_layer(layer, colour, solid):
    node = pya.LayerProperties()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if solid else 0x000000
    node.dither_pattern = 0 if solid else 1
    node.width = 1 if solid else 2
    view.insert_layer(view.end_layers(), node)


add_layer(macro_layer, 0xdddddd, True)
for layer, (_, colour, _) in zip(band_layers, BANDS):
    add_layer(layer, colour, True)
add_layer(die_layer, 0xffffff, False)
add_layer(text_layer, 0x000000, False)
view.max_hier()

margin = step // 2
area = pya.DBox(x0 - margin, y0 - margin, x1 + step * 8, y1 + margin).transformed(pya.DCplxTrans(1.0 / units))
width = int(int(globals().get("height", 800)) * area.width() / area.height())
view.zoom_box(area)
view.save_image_with_options(png, width, int(globals().get("height", 800)), 0, 1, 0, area, False)
print(f"congestion_picture: {png}, {edges['Horizontal']} horizontal gcell edges over by {excess['Horizontal']} tracks, "
      f"{edges['Vertical']} vertical over by {excess['Vertical']}")

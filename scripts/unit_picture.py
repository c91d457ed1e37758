# ---------------------------------------------------------------------------
# unit_picture.py    Placement picture coloured by unit
# ---------------------------------------------------------------------------

# Run in KLayout: klayout -zz -r scripts/unit_picture.py -rd def_file=FILE
# -rd lefs="FILES" -rd png=FILE [-rd height=800]

import fnmatch
import re
from collections import Counter

import pya

# ---------------------------------------------------------------------------
# Units and colours
# ---------------------------------------------------------------------------

UNITS = [
    ("converter and tables", ["u_converter"], 0x1f77b4),
    ("engine 0", ["gen_engine[0]"], 0xd62728),
    ("engine 1", ["gen_engine[1]"], 0xff9896),
    ("solver", ["u_solver"], 0x2ca02c),
    ("sequencer", ["u_sequencer"], 0x9467bd),
    ("output", ["u_segment_output"], 0xe6c619),
    ("seed queue", ["u_seed_queue"], 0x17becf),
    ("ring and BIST", ["u_ring_node", "u_ring_bridge", "u_config", "u_mbist"], 0x8c564b),
    ("spare cells", [], 0x000000),
]
OTHER = ("clock, reset and scan", 0x9a9a9a)

# Spares go by their instance name alone. They neither take a unit from
# their nets nor give one, since tie cells and the ECO's cells share nets
# with them.
SPARE = len(UNITS) - 1
SPARE_NAME = "spare_*"

# The clock and scan_en trees, the synchronizers and the clock muxes stay
# grey and pass no unit on
FIXED_OTHER = re.compile(r"^(clkbuf_|clk_core_trunk|scan_enable_|scan_lockup|u_rst_|u_clk_)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")

# Nets wider than this are trees or broadcasts, which tell nothing of a unit
MAX_PINS = 24


def unit_by_name(name):
    if fnmatch.fnmatchcase(name, SPARE_NAME):
        return SPARE
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
                return index
    return None


# ---------------------------------------------------------------------------
# LEF sizes and DEF
# ---------------------------------------------------------------------------

def read_sizes(lefs):
    sizes = {}
    blocks = set()
    for lef in lefs:
        macro = None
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
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_def(path):
    units = 1000
    die = None
    cells = {}
    nets = []
    section = None
    connections = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = numbers[:4]
                elif text.startswith("COMPONENTS"):
                    section = "components"
                elif text.startswith("NETS"):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
                continue
            # A net's pins come before its first '+' and its routing
            if text.startswith("- "):
                connections = []
                nets.append(connections)
                text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
            elif connections is None:
                continue
            head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
            for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                if instance != "PIN":
                    connections.append(instance.replace("\\", ""))
            if len(head) > 1:
                connections = None
    return units, die, cells, nets


# ---------------------------------------------------------------------------
# Units of the unnamed cells
# ---------------------------------------------------------------------------

def assign_units(cells, nets, blocks):
    """Unit index of each cell, -1 for the grey class, None for physical cells."""
    unit = {}
    for name, (master, _, _, _) in cells.items():
        if PHYSICAL.match(master) and unit_by_name(name) is None:
            unit[name] = None
        elif FIXED_OTHER.match(name):
            unit[name] = -1
        else:
            unit[name] = unit_by_name(name)

    # Synthesis numbers its logic cells, so each takes the unit that most of
    # its nearest named cells have, one net step at a time
    neighbours = {name: [] for name in cells}
    for members in nets:
        if len(members) < 2 or len(members) > MAX_PINS:
            continue
        for member in members:
            if member in neighbours:
                neighbours[member].append(members)
    waiting = {name for name, value in unit.items() if value is None and not PHYSICAL.match(cells[name][0])}
    while waiting:
        found = {}
        for name in waiting:
            votes = Counter()
            for members in neighbours[name]:
                for member in members:
                    value = unit.get(member)
                    if value is not None and value >= 0 and value != SPARE:
                        votes[value] += 1
            if votes:
                found[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        if not found:
            break
        unit.update(found)
        waiting -= set(found)
    for name in waiting:
        unit[name] = -1
    return unit


# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

def macro_label(name):
    engine = re.match(r"gen_engine\[(\d)\]\.u_bank\.u_bank_(\w)\.", name)
    if engine:
        return f"E{engine.group(1)} bank {engine.group(2).upper()}"
    memory = re.match(r"u_\w+?\.u_(\w+?)\.gen_macro", name)
    return memory.group(1).replace("_", " ") if memory else name


def draw(units, die, cells, unit, sizes, blocks, png, height):
    layout = pya.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("segment_fitter")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    other_layer = layout.layer(20, 0)
    macro_layer = layout.layer(30, 0)
    die_layer = layout.layer(31, 0)
    text_layer = layout.layer(32, 0)

    x0, y0, x1, y1 = die
    top.shapes(die_layer).insert(pya.Box(x0, y0, x1, y1))
    counts = Counter()
    for name, (master, x, y, orient) in cells.items():
        value = unit.get(name)
        if value is None or master not in sizes:
            continue
        width, length = (round(size * units) for size in sizes[master])
        if orient in ("W", "E", "FW", "FE"):
            width, length = length, width
        box = pya.Box(x, y, x + width, y + length)
        if master in blocks:
            top.shapes(macro_layer).insert(box)
            label = pya.Text(macro_label(name), box.center().x, box.center().y)
            label.halign = pya.HAlign.HAlignCenter
            label.valign = pya.VAlign.VAlignCenter
            top.shapes(text_layer).insert(label)
            continue
        top.shapes(layers[value] if value >= 0 else other_layer).insert(box)
        counts[value] += 1

    # Legend beside the die, in die units
    step = (y1 - y0) // 22
    size = step * 6 // 10
    legend_x = x1 + step
    entries = [(label, colour, index) for index, (label, _, colour) in enumerate(UNITS)]
    entries.append((OTHER[0], OTHER[1], -1))
    for row, (label, _, index) in enumerate(entries):
        y = y1 - step * (row + 1)
        layer = layers[index] if index >= 0 else other_layer
        top.shapes(layer).insert(pya.Box(legend_x, y, legend_x + size, y + size))
        text = pya.Text(f"{label} ({counts[index]})", legend_x + size + step // 3, y + size // 2)
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    y = y1 - step * (len(entries) + 1)
    top.shapes(macro_layer).insert(pya.Box(legend_x, y, legend_x + size, y + size))
    text = pya.Text("SRAM macro", legend_x + size + step // 3, y + size // 2)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
    legend_width = step * 9

    view = pya.LayoutView()
    view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "segment_fitter"
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", "0.1")
    view.set_config("apply-text-trans", "false")

    def add_layer(layer, colour, frame, solid):
        node = pya.LayerProperties()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = 0 if solid else 1
        node.width = 1 if solid else 2
        view.insert_layer(view.end_layers(), node)

    add_layer(other_layer, OTHER[1], OTHER[1], True)
    for layer, (_, _, colour) in zip(layers, UNITS):
        add_layer(layer, colour, colour, True)
    add_layer(macro_layer, 0xffffff, 0x000000, False)
    add_layer(die_layer, 0xffffff, 0x000000, False)
    add_layer(text_layer, 0x000000, 0x000000, False)
    view.max_hier()

    margin = step // 2
    area = pya.DBox(x0 - margin, y0 - margin, x1 + legend_width, y1 + margin).transformed(pya.DCplxTrans(1.0 / units))
    width = int(height * area.width() / area.height())
    view.zoom_box(area)
    view.save_image_with_options(png, width, height, 0, 1, 0, area, False)
    return counts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

sizes, blocks = read_sizes(lefs.split())
units, die, cells, nets = read_def(def_file)
unit = assign_units(cells, nets, blocks)
counts = draw(units, die, cells, unit, sizes, blocks, png, int(globals().get("height", 800)))
named = sum(1 for name, value in unit.items() if value is not None and value >= 0 and unit_by_name(name) is not None)
print(f"unit_picture: {png}, {len(cells)} instances, {named} named by unit, "
      + ", ".join(f"{UNITS[index][0] if index >= 0 else OTHER[0]} {count}" for index, count in sorted(counts.items())))
spares = sum(1 for name in cells if unit_by_name(name) == SPARE)
print(f"unit_picture: {counts[SPARE]} spare cells drawn, {spares} instances named {SPARE_NAME}")

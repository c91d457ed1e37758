# ---------------------------------------------------------------------------
# mask_compare.py    Layers that differ between two GDS files
# ---------------------------------------------------------------------------

# A metal-only change may differ from its base only on the metal and via
# layers. Each layer of either file is compared as a region of the top
# cell, flattened, by XOR. The front-end and contact layers must be equal,
# and the metal and via layers that differ are the change's mask list.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers of the masks that a metal-only change may touch
BACK_END = re.compile(r"^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12])$")


def layer_names(properties):
    """Layer name of each (layer, datatype) in the kit's layer properties."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        found = re.match(r"^(\d+)/(\d+)", source)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = name.split(".")[0]
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    names = layer_names(options.layers)
    layouts = []
    for path in (options.base, options.changed):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask_compare: FAIL {path} has {len(layout.top_cells())} top cells, not one")
        layouts.append(layout)
    base, changed = layouts
    if base.top_cell().name != changed.top_cell().name:
        sys.exit(f"mask_compare: FAIL top cells differ: {base.top_cell().name} and {changed.top_cell().name}")

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    lines = []
    differing = {}
    for key in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        if area > 0 or not difference.is_empty():
            differing.setdefault(name, []).append((key, difference.count(), area))
            lines.append(f"mask_compare: {name} {key[0]}/{key[1]} differs: {difference.count()} shapes, {area:.3f} um2 of XOR")

    front_end = sorted(name for name in differing if not BACK_END.match(name))
    masks = sorted((name for name in differing if BACK_END.match(name)),
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for name in front_end:
        lines.append(f"mask_compare: FAIL {name} is a front-end or contact layer and differs")
    lines.append(f"mask_compare: {len(keys)} layers compared, {len(differing)} differ")
    lines.append(f"mask_compare: mask list {', '.join(masks) if masks else 'empty'}")
    if front_end:
        lines.append(f"mask_compare: FAIL, {len(front_end)} front-end or contact layers differ")
    else:
        lines.append("mask_compare: PASS, every front-end and contact layer is equal")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if front_end else 0)


if __name__ == "__main__":
    main()

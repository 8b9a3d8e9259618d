# Renders the instance boxes from scripts/layout_boxes.tcl to a PNG with KLayout: macros dark,
# register groups coloured by unit, other cells grey, with a legend of the colours.
import sys

import klayout.db as db

from picture import save_picture

boxes_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

COLOURS = {
    "macro": 0x303030, "other": 0xc8c8c8,
    "u_ingress": 0x1f77b4, "u_query_slots": 0x17becf, "u_walker": 0xd62728,
    "u_lexical_scorer": 0xff7f0e, "u_candidate_queue": 0x8c564b, "u_gather": 0x9467bd,
    "u_return": 0xe377c2, "u_tiles": 0x7f7f7f, "u_dot": 0x2ca02c, "u_fusion": 0xbcbd22,
    "u_top_k": 0xff9896, "u_egress": 0x98df8a,
}

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kudus_hrs")
layers = {}
die = None
with open(boxes_path) as boxes:
    for line in boxes:
        unit, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die = box
            continue
        if unit not in COLOURS:
            unit = "other"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

# LEGEND
# Two rows of swatches under the die, each named after its unit. The label layer has a white frame
# to hide the origin mark of each text.
names = ["macro"] + [name for name in COLOURS if name not in ("other", "macro")] + ["other"]
labels = top.shapes(layout.layer(102, 0, "labels"))
for index, name in enumerate(names):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    left = die.left + 62.0 * (index % 7)
    middle = die.bottom - 5.0 - 7.0 * (index // 7)
    top.shapes(layers[name]).insert(db.DBox(left, middle - 2.0, left + 8.0, middle + 2.0))
    text = db.DText(name.removeprefix("u_").replace("_", " "), left + 10.0, middle)
    text.valign = db.VAlign.VAlignCenter
    labels.insert(text)
view_box = db.DBox(die.left - 2.0, die.bottom - 16.0, die.right + 2.0, die.top + 2.0)

# VIEW
order = ["other"] + [name for name in COLOURS if name not in ("other", "macro")] + ["macro"]
styles = []
for name in order + ["die", "labels"]:
    if name == "die":
        info, colour, dither = db.LayerInfo(100, 0, "die"), 0x000000, 1
    elif name == "labels":
        info, colour, dither = db.LayerInfo(102, 0, "labels"), 0xffffff, 1
    elif name in layers:
        info, colour, dither = layout.get_info(layers[name]), COLOURS[name], 0
    else:
        continue
    styles.append((f"{info.layer}/{info.datatype}", colour, dither, None))
save_picture(layout, styles, view_box, png_path, width)

# Renders the instance boxes from scripts/layout_boxes.tcl to a PNG with KLayout: macros dark,
# register groups coloured by unit, other cells grey.
import sys

import klayout.db as db
import klayout.lay as lay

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

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.max_hier()
order = ["other"] + [name for name in COLOURS if name not in ("other", "macro")] + ["macro"]
for name in order + ["die"]:
    if name == "die":
        info, colour, dither = db.LayerInfo(100, 0, "die"), 0x000000, 1
    elif name in layers:
        info, colour, dither = layout.get_info(layers[name]), COLOURS[name], 0
    else:
        continue
    node = lay.LayerProperties()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_box(die.enlarged(2.0, 2.0))
view.save_image(png_path, width, int(width * (die.height() + 4) / (die.width() + 4)))

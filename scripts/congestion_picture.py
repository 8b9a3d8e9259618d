import math
import sys

import klayout.db as db

from picture import save_picture

map_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BINS = [
    ("under 50%", 0xe4ecf4), ("50-70%", 0x91cf60), ("70-85%", 0xfee08b),
    ("85-100%", 0xfc8d59), ("over 100%", 0xd73027),
]


def bin_of(ratio):
    if ratio > 1.0:
        return 4
    if ratio >= 0.85:
        return 3
    if ratio >= 0.7:
        return 2
    if ratio >= 0.5:
        return 1
    return 0


def fail(message):
    sys.exit(f"congestion_picture: {message}")


# MAP
die = None
macros = []
cells = {}
worst = None
with open(map_path) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] in ("die", "macro") and len(fields) == 5:
                box = db.DBox(*[float(field) for field in fields[1:]])
                if fields[0] == "die":
                    die = box
                else:
                    macros.append(box)
                continue
            if len(fields) != 7:
                raise ValueError
            layer = fields[0]
            if layer not in LAYERS:
                raise ValueError
            corners = tuple(float(field) for field in fields[1:5])
            demand, capacity = int(fields[5]), int(fields[6])
            if demand < 0 or capacity < 0:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{map_path}:{number}: unparsed line: {line.rstrip()}")
        if capacity:
            ratio = demand / capacity
        else:
            ratio = math.inf if demand else 0.0
        cells.setdefault(corners, {})[layer] = ratio
        if worst is None or ratio > worst[0]:
            worst = (ratio, layer, corners, demand, capacity)
if die is None:
    fail(f"{map_path} has no die line")
if not cells:
    fail(f"{map_path} has no GCell lines")
for corners, ratios in cells.items():
    if len(ratios) != len(LAYERS):
        fail(f"GCell {corners} has {len(ratios)} of the {len(LAYERS)} layers")

# SUMMARY
counts = {layer: [0] * len(BINS) for layer in LAYERS + ["highest"]}
shapes = [[] for _ in BINS]
for corners, ratios in cells.items():
    for layer, ratio in ratios.items():
        counts[layer][bin_of(ratio)] += 1
    highest = bin_of(max(ratios.values()))
    counts["highest"][highest] += 1
    shapes[highest].append(db.DBox(*corners))

covered = sum(1 for corners in cells if any(box.contains(db.DBox(*corners).center()) for box in macros))
print(f"{len(cells)} GCells, of which {covered} lie under the {len(macros)} macros and count as under 50%.")
print("Share of GCells by demand over capacity, where the last row takes the highest ratio over the")
print("layers, as drawn.")
print()
print(f"{'Layer':<9}" + "".join(f"{label:>11}" for label, _ in BINS))
for layer, row in counts.items():
    print(f"{layer:<9}" + "".join(f"{100 * count / len(cells):>10.2f}%" for count in row))
print()
print(f"GCells over capacity on some layer: {counts['highest'][-1]}")
ratio, layer, corners, demand, capacity = worst
print(f"Worst GCell {layer} ({corners[0]:.3f}, {corners[1]:.3f}) to ({corners[2]:.3f}, {corners[3]:.3f}) um, "
      f"{demand} nets on {capacity} tracks, {100 * ratio:.0f}%")

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kudus_hrs")
for index, boxes in enumerate(shapes):
    target = top.shapes(layout.layer(index + 1, 0))
    for box in boxes:
        target.insert(box)
top.shapes(layout.layer(100, 0)).insert(die)
outlines = top.shapes(layout.layer(101, 0))
for box in macros:
    outlines.insert(box)

# LEGEND
labels = top.shapes(layout.layer(102, 0))
for index, (label, _) in enumerate(BINS):
    left = die.left + 60.0 * index
    top.shapes(layout.layer(index + 1, 0)).insert(db.DBox(left, die.bottom - 7.0, left + 8.0, die.bottom - 3.0))
    text = db.DText(label, left + 10.0, die.bottom - 5.0)
    text.valign = db.VAlign.VAlignCenter
    labels.insert(text)
view_box = db.DBox(die.left - 2.0, die.bottom - 9.0, die.right + 2.0, die.top + 2.0)

# VIEW
styles = [(f"{index + 1}/0", colour, 0, 1) for index, (_, colour) in enumerate(BINS)]
# The label layer has a white frame to hide the origin mark of each text.
styles += [("100/0", 0x000000, 1, 1), ("101/0", 0x202020, 1, 2), ("102/0", 0xffffff, 1, 1)]
save_picture(layout, styles, view_box, png_path, width)

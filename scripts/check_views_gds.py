import sys

import klayout.db as kdb

gds, design, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = kdb.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
problems = []
if tops != [design]:
    problems.append(f"top cells {tops}, expected [{design}]")
else:
    box = layout.top_cell().dbbox()
    tolerance = 0.001
    if box.empty() or box.left < -tolerance or box.bottom < -tolerance \
            or box.right > width + tolerance or box.top > height + tolerance:
        problems.append(f"top cell spans {box}, the die is 0 0 {width} {height}")
    print(f"views check: GDS top cell {design}, {box}, {layout.cells()} cells")

for problem in problems:
    print(f"views check: {problem}")
sys.exit(1 if problems else 0)

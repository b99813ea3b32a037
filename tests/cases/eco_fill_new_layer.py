import sys

import klayout.db as db

# the filled gds with one TopMetal2 square, a layer that the block never
# draws on
source, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
center = top.bbox().center()
top.shapes(layout.layer(134, 0)).insert(db.Box(center.x, center.y, center.x + 2000, center.y + 2000))
layout.write(output)
with open(output + ".expected", "w") as handle:
    handle.write("134/0\n")

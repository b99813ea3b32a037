import sys

import klayout.db as db

# the filled gds with one Metal5 fill square moved by 0.5 um, a layer that
# the metal-only eco never touches
source, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
shapes = top.shapes(layout.layer(67, 22))
piece = min(shapes.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
print(f"moved the Metal5 fill piece at {piece.bbox().to_dtype(layout.dbu)}")
piece.transform(db.Trans(round(0.5 / layout.dbu), 0))
layout.write(output)
with open(output + ".expected", "w") as handle:
    handle.write("67/22\n")

import sys

import klayout.db as db

# the filled gds with one inverter moved by a site, which no metal-only eco
# can do
source, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
master = layout.cell("sg13g2_inv_1").cell_index()
instance = next(instance for instance in top.each_inst() if instance.cell_index == master)
print(f"moved sg13g2_inv_1 at {instance.dtrans}")
instance.transform(db.Trans(round(0.48 / layout.dbu), 0))
layout.write(output)
with open(output + ".expected", "w") as handle:
    handle.write(f"instances in {top.name}\n")

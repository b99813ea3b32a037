import pya

# a block that already draws a seal ring in its top cell, which the fill
# would take for its own temporary ring and then clear
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aloe_dms")
die = pya.Box(0, 0, 200000, 200000)
top.shapes(layout.layer(8, 0)).insert(pya.Box(10000, 10000, 20000, 12000))
top.shapes(layout.layer(39, 0)).insert(pya.Region(die) - pya.Region(die.enlarged(-5000, -5000)))
layout.write(output)

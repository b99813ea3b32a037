import pya

# a block whose TopMetal1 already holds two fill squares 2 um apart, under
# the deck's 3 um (TM1Fil.b), which the own fill must refuse to build on
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aloe_dms")
top.shapes(layout.layer(235, 4)).insert(pya.Box(0, 0, 200000, 200000))
top.shapes(layout.layer(126, 0)).insert(pya.Box(20000, 10000, 22200, 190000))
top.shapes(layout.layer(126, 22)).insert(pya.Box(100000, 100000, 105000, 105000))
top.shapes(layout.layer(126, 22)).insert(pya.Box(107000, 100000, 112000, 105000))
layout.write(output)

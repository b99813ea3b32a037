import pya

# a block with no TopMetal1 at all, as a gds streamed without its grid would be
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aloe_dms")
top.shapes(layout.layer(235, 4)).insert(pya.Box(0, 0, 200000, 200000))
top.shapes(layout.layer(8, 0)).insert(pya.Box(10000, 10000, 20000, 12000))
layout.write(output)

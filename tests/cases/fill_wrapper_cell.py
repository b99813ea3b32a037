import pya

# the block placed in a wrapper cell, so that the fill would land above the
# design's top cell
layout = pya.Layout()
layout.dbu = 0.001
block = layout.create_cell("aloe_dms")
block.shapes(layout.layer(8, 0)).insert(pya.Box(10000, 10000, 20000, 12000))
block.shapes(layout.layer(235, 4)).insert(pya.Box(0, 0, 200000, 200000))
wrapper = layout.create_cell("aloe_dms_wrapper")
wrapper.insert(pya.CellInstArray(block.cell_index(), pya.Trans()))
layout.write(output)

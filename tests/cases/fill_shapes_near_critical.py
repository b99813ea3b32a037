import pya

# a block whose TopMetal1 already holds a fill square 5 um from a wire that
# the timing lists as critical, inside the fill's 8.2 um keep-away from it;
# the critical wire list is written beside the case's gds
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aloe_dms")
top.shapes(layout.layer(235, 4)).insert(pya.Box(0, 0, 200000, 200000))
wire = pya.Box(20000, 10000, 22200, 190000)
top.shapes(layout.layer(126, 0)).insert(wire)
top.shapes(layout.layer(126, 22)).insert(pya.Box(27200, 100000, 32200, 105000))
layout.write(output)
with open(output + ".critical", "w") as handle:
    handle.write("dbu 0.001\n")
    handle.write(f"TopMetal1 {wire.left} {wire.bottom} {wire.right} {wire.top}\n")

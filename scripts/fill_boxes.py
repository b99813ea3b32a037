try:
    import pya as db
except ImportError:
    import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22

layout = db.Layout()
layout.read(gds)
top = layout.cell(globals().get("top", "aloe_dms"))
total = 0
with open(output, "w") as handle:
    handle.write(f"dbu {layout.dbu}\n")
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        count = 0
        for shape in top.shapes(index).each():
            if not shape.is_box():
                raise RuntimeError(f"{name} fill shape is no box: {shape}")
            box = shape.box
            handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
        print(f"{name} {count} fill boxes")
        total += count
if total == 0:
    raise RuntimeError(f"{gds}: no fill shapes")

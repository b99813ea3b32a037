import pya

# one colour a direction, twelve at most
colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0,
           0xf032e6, 0x9a6324, 0x008080, 0x800000, 0x808000, 0x000075]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("gradient")
die_layer = layout.layer(0, 0)
macro_layer = layout.layer(1, 0)
direction_layers = {}

with open(groups_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            box = pya.DBox(*[float(value) for value in fields[1:5]])
            top.shapes(die_layer).insert(pya.DPolygon(box))
        elif fields[0] == "macro":
            top.shapes(macro_layer).insert(pya.DBox(*[float(value) for value in fields[1:5]]))
        elif fields[0] == "cell":
            direction = int(fields[1])
            if direction not in direction_layers:
                direction_layers[direction] = layout.layer(10 + direction, 0)
            # cells drawn at least 3 um wide so that they show at this scale
            x1, y1, x2, y2 = [float(value) for value in fields[2:6]]
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            half = max(1.5, (x2 - x1) / 2)
            top.shapes(direction_layers[direction]).insert(pya.DBox(cx - half, cy - 1.5, cx + half, cy + 1.5))
        else:
            raise SystemExit(f"{groups_file}: unread line {line.strip()}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)


def show(layer_index, colour, dither):
    node = pya.LayerPropertiesNode()
    node.source_layer = layout.get_info(layer_index).layer
    node.source_datatype = 0
    node.source_cellview = 0
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


view.clear_layers()
show(die_layer, 0x000000, 1)
show(macro_layer, 0xb0b0b0, 0)
for direction, layer_index in sorted(direction_layers.items()):
    show(layer_index, colours[direction % len(colours)], 0)
view.max_hier()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = top.dbbox()
height = round(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)
print(f"wrote {png_file}: {len(direction_layers)} directions")

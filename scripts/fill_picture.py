try:
    import pya as db
except ImportError:
    import klayout.db as db

# drawn metal in grey, fill in the layer's colour, via cuts in black
STYLE = {
    "Metal2": ((10, 0), (10, 22), 0x3050e0),
    "Metal3": ((30, 0), (30, 22), 0x20a040),
    "Metal4": ((50, 0), (50, 22), 0xd08020),
    "TopMetal1": ((126, 0), (126, 22), 0xc03030),
}

view = db.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
cellview = view.active_cellview()
left, bottom, right, top_edge = (float(value) for value in box.split(","))
names = layers.split(",")
for name in names:
    drawn, fill, colour = STYLE[name]
    for layer, fill_colour, pattern in ((drawn, 0x808080, 0), (fill, colour, 0)):
        properties = db.LayerPropertiesNode()
        properties.source = f"{layer[0]}/{layer[1]}@1"
        properties.fill_color = fill_colour
        properties.frame_color = fill_colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(db.DBox(left, bottom, right, top_edge))
view.save_image(output, int(globals().get("size", "1000")), int(globals().get("size", "1000")))

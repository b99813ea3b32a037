import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = round(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)

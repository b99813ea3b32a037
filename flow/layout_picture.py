import pya

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_props)
view.max_hier()
if "layers" in globals():
    shown = set(layers.split(","))
    for layer in view.each_layer():
        layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
if "window" in globals():
    box = pya.DBox(*[float(value) for value in window.split(",")])
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = layout.top_cell().dbbox()
height = round(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)

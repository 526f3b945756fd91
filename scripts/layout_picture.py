# Picture of a layout

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)

# Hide the pin names, which would cover the picture at this scale
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_datatype == 25:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
# Size the picture, 1200 by 900 unless the caller gives width and height
size = (int(globals().get("width", 1200)), int(globals().get("height", 900)))
view.save_image(png, *size)
print(f"flow: wrote {png}")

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
view.save_image(png, 1200, 900)
print(f"flow: wrote {png}")

# PNG picture of the final GDS
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
if "layers" in globals():
    view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# The standard cells' inner layers make the picture a grey wash at this size,
# so only the routing metals and the outlines are drawn.
shown = {"68/20", "69/20", "70/20", "71/20", "72/20", "235/4"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = f"{properties.source_layer}/{properties.source_datatype}" in shown
    view.set_layer_properties(layer, properties)
    layer.next()

size = int(width)
view.save_image(output, size, int(size * 0.78))
print(f"{output}: {size} pixels wide")

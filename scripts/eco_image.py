# PNG picture of the metal-only change: the wires that differ from the start
# in red, over the start's routing in grey
import pya

CHANGE_LAYERS = ["67/44", "68/20", "68/44", "69/20", "69/44", "70/20", "70/44", "71/20"]
BACKGROUND = {"68/20": "#d8d8d8", "69/20": "#c8c8c8", "70/20": "#b8b8b8", "71/20": "#a8a8a8",
              "72/20": "#eeeeee", "235/4": "#000000"}

final_layout = pya.Layout()
final_layout.read(final)
final_top = final_layout.top_cell()

view = pya.LayoutView()
index = view.load_layout(start, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
store = pya.DeepShapeStore()

# Differences on the layers a metal-only change may draw
changed = pya.Region()
for name in CHANGE_LAYERS:
    layer, datatype = (int(part) for part in name.split("/"))
    start_index = layout.find_layer(pya.LayerInfo(layer, datatype))
    final_index = final_layout.find_layer(pya.LayerInfo(layer, datatype))
    before = pya.Region(top.begin_shapes_rec(start_index), store) if start_index is not None else pya.Region()
    after = pya.Region(final_top.begin_shapes_rec(final_index), store) if final_index is not None else pya.Region()
    changed += (before ^ after).flatten()
changed.merge()
if changed.is_empty():
    raise RuntimeError("no layer differs between the two layouts")
marked = layout.layer(pya.LayerInfo(1000, 0))
top.shapes(marked).insert(changed)
view.add_missing_layers()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = f"{properties.source_layer}/{properties.source_datatype}"
    if name == "1000/0":
        properties.visible = True
        properties.fill_color = 0xdd0000
        properties.frame_color = 0xdd0000
        properties.dither_pattern = 0
        properties.width = 2
    elif name in BACKGROUND:
        properties.visible = True
        colour = int(BACKGROUND[name][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        # Outlines are drawn hollow, the metals solid
        properties.dither_pattern = 1 if name == "235/4" else 0
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

box = changed.bbox().to_dtype(layout.dbu).enlarged(60, 60)
view.zoom_box(box)
size = int(width)
view.save_image(output, size, int(size * box.height() / box.width()))
print(f"{output}: {size} pixels wide, {changed.count()} changed shapes within {changed.bbox().to_dtype(layout.dbu)}")

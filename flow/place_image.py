# =============================================================================
# place_image.py   KLayout picture of the placed cells and macros
# =============================================================================

import pya

# Kind, GDS layer and colour, drawn in this order
kinds = [
    ("die", 1, 0x808080),
    ("logic", 2, 0x7fb2e5),
    ("buffer", 3, 0xf0a040),
    ("flop", 4, 0x2050a0),
    ("tap", 5, 0xb0b0b0),
    ("macro", 6, 0x606060),
    ("pin", 7, 0xd02020),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {name: layout.layer(number, 0) for name, number, _ in kinds}
with open(box_file) as handle:
    for line in handle:
        kind, *values = line.split()
        x1, y1, x2, y2 = (float(value) for value in values)
        box = pya.DBox(x1, y1, x2, y2)
        shapes = top.shapes(layers[kind])
        if kind == "die":
            shapes.insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 0.3))
        else:
            shapes.insert(box)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for name, number, color in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * 0.4))

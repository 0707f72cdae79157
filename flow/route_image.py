# =============================================================================
# route_image.py   KLayout picture of the routed signal layers
# =============================================================================

import re

import pya

# Passed with klayout -rd: def_file, views_file, top, image_file and width

# Layer, GDS number and colour, drawn in this order
layers = [
    ("SRAM", 235, 0x606060),
    ("M2", 20, 0x9fc5e8),
    ("M3", 30, 0x6aa84f),
    ("M4", 40, 0xe69138),
    ("M5", 50, 0xc27ba0),
    ("M6", 60, 0x3d85c6),
    ("M7", 70, 0xcc0000),
]

views = {"tech": [], "lef": [], "gds": [], "blackbox": []}
with open(views_file) as handle:
    for line in handle:
        kind, value = line.split()
        views[kind].append(value)

# Supply straps and cell contents would hide the signal wires
technology = pya.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = views["lef"]
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False

layout = pya.Layout()
layout.read(def_file, options)

# Cell instances go, and the SRAMs stay as outlines of their LEF size
sizes = {}
for path in views["lef"]:
    with open(path) as handle:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.M | re.S):
            sizes[name] = (float(size_x), float(size_y))
top = layout.cell(globals()["top"])
outline = layout.layer(235, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in views["blackbox"]:
        box = pya.DBox(0, 0, *sizes[name]).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(box)
top.clear_insts()
layout.cleanup()

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(top.cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, number, color in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "SRAM" else 0
    properties.width = 1 if name == "SRAM" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * 0.36))

# =============================================================================
# place_image.py   KLayout picture of a placed DEF
# =============================================================================

import os

import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_names = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x64.lef",
]

# Cell outlines and pins only, without the power grid
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in lef_names]
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_via_geometry = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_pins = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
for layer in view.each_layer():
    properties = layer.dup()
    properties.dither_pattern = 0 if layer.source.startswith("OUTLINE") else 1
    properties.fill_color = 0x3060a0 if layer.source.startswith("OUTLINE") else 0xc02020
    properties.frame_color = 0x203050 if layer.source.startswith("OUTLINE") else 0xc02020
    view.set_layer_properties(layer, properties)
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * 0.36))

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LAYOUT
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x128.lef",
)]
lefdef.read_lef_with_def = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()
view.add_missing_layers()

# LAYERS
# The upper metals, the outline of the block and the macros' M4 obstructions give a readable
# picture at this size; rails and cell internals are hidden. Every placed cell has an OUTLINE
# shape of its own, so that layer is drawn from the top level only and unfilled, or the cells'
# outlines cover the core. The macros' M4 obstructions are filled in gray.
shown = ("M4", "M5", "M6", "M7", "PLACEMENT_BLK")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    if "OUTLINE" in name.upper():
        properties.visible = True
        properties.upper_hier_level = 1
        properties.dither_pattern = 1
    if name.startswith("M4.OBS"):
        properties.fill_color = 0x606060
        properties.frame_color = 0x303030
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(picture, 900, 620)

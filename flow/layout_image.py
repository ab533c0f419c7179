import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_64x28.lef",
    "fakeregfile_64x64.lef",
)]
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pin_names = False
config.produce_obstructions = False
config.macro_resolution_mode = 1
config.cell_outline_layer = "OUTLINE (200/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines, power straps and pins only: signal layers would hide the plan.
shown = {"OUTLINE", "M7", "M8", "M9"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else ""
    properties.visible = any(name.startswith(prefix) for prefix in shown) or "PIN" in properties.source.upper()
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(png_file, 1000, 500)

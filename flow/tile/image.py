# =============================================================================
# image.py
# Picture of the placed tile, drawn by KLayout
# =============================================================================
# klayout -zz -rd def=PLACED.def -rd image=OUT.png -r flow/tile/image.py

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    os.path.join(platform, "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef"),
]

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()

# Cells by their Vt layer, the M5 and M6 grid and the pins
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
shown = {"LVTN.OBS", "RVTN.OBS", "SLVTN.OBS", "M5", "M6", "M5.PIN"}
for properties in view.each_layer():
    properties.visible = layout.get_info(properties.layer_index()).name in shown
view.save_image(globals()["image"], 560, 840)

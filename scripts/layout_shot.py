# Renders a placed or routed DEF, or a GDS, as a small PNG with KLayout:
# klayout -zz -rd def=FILE -rd png=FILE -r scripts/layout_shot.py
# klayout -zz -rd gds=FILE -rd png=FILE -r scripts/layout_shot.py
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "sg13g2_io.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
for lef in lefs:
    if not os.path.exists(lef):
        raise SystemExit(f"missing LEF {lef}")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
if "gds" in globals():
    view.load_layout(globals()["gds"], pya.LoadLayoutOptions(), True)
else:
    view.load_layout(globals()["def"], options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, 900, 900)
print(f"layout_shot: {png}")

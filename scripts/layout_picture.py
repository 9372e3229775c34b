# Renders a placed DEF to a PNG: klayout -zz -r scripts/layout_picture.py
# -rd design=FILE.def -rd lefs="FILE ..." -rd layers=FILE.lyp -rd out=FILE.png
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(design, options, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, 900, 900)

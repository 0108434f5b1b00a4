# ============================================================================
# layout_png.py : layout picture of a level for runs/ and the README
# ============================================================================
#
# klayout -zz -r scripts/layout_png.py -rd gds=GDS -rd png=PNG [-rd width=PIXELS]
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd lefs=LEF,LEF,... -rd png=PNG
#
# A DEF is drawn from its LEF views, for a level that has no GDS yet.

import os

import pya

png = png  # noqa: F821 (given with -rd)
width = int(globals().get("width", "1600"))
source = globals().get("gds") or globals().get("def")

options = pya.LoadLayoutOptions()
if globals().get("def"):
    config = options.lefdef_config
    config.lef_files = globals().get("lefs", "").split(",")
    config.read_lef_with_def = False
    options.lefdef_config = config

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, options, True)
if globals().get("gds"):
    layer_props = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")
    view.load_layer_props(layer_props)
view.max_hier()

box = view.cellview(index).layout().top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_png: {png} {width} x {height}")

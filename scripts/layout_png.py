# ============================================================================
# layout_png.py : layout picture of a level for runs/ and the README
# ============================================================================
#
# klayout -zz -r scripts/layout_png.py -rd gds=GDS -rd png=PNG [-rd width=PIXELS]

import os

import pya

gds = gds  # noqa: F821 (given with -rd)
png = png  # noqa: F821
width = int(globals().get("width", "1600"))

layer_props = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layer_props)
view.max_hier()
view.zoom_fit()

box = view.cellview(index).layout().top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_png: {png} {width} x {height}")

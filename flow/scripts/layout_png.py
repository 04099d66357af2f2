# LAYOUT PICTURE FROM A GDS
# Run by klayout -zz -r with gds, png and width set by -rd. Draws every
# layer with the platform's layer properties if given (lyp).
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()
layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
size = int(width)
height = max(200, int(size * box.height() / box.width()))
view.save_image(png, size, height)

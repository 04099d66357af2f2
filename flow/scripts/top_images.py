# PICTURES OF THE PLACED TOP
# Run by klayout -zz -r with the variables below set by -rd. OpenROAD's own
# image export fails without a display here, so KLayout draws the outlines
# that the congestion stage writes, and the congestion map is the global
# router's report drawn over them.
#   outlines, congestion, placed_png, congestion_png
import re

import pya

WIDTH = 1800
HEIGHT = 740

# LAYERS
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cls_top")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "cell": layout.layer(3, 0),
    "congestion": layout.layer(4, 0),
}
style = {
    "die": (0x000000, 0xffffff, -1),
    "macro": (0x505050, 0xd0d0d0, 0),
    "cell": (0x1f4e9a, 0x2f6fd0, 0),
    "congestion": (0xc00000, 0xe02020, 0),
}

# OUTLINES
with open(outlines) as lines:
    for line in lines:
        kind, *values = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*(float(value) for value in values)))

# CONGESTION
# One box for every global routing cell that the router left over capacity.
pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
boxes = 0
with open(congestion) as report:
    for line in report:
        match = pattern.search(line)
        if match:
            top.shapes(layers["congestion"]).insert(pya.DBox(*(float(value) for value in match.groups())))
            boxes += 1
print(f"congested routing cells drawn: {boxes}")


def show(path, kinds):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout.dup(), False)
    for kind in kinds:
        info = layout.get_info(layers[kind])
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color, node.fill_color, node.dither_pattern = style[kind]
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, WIDTH, HEIGHT)


show(placed_png, ["die", "macro", "cell"])
show(congestion_png, ["die", "macro", "congestion"])

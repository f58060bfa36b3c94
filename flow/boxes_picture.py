# Picture of a level from its instance boxes
#
# Run as: klayout -zz -r flow/boxes_picture.py -rd boxes=TXT -rd out=PNG [-rd width=W -rd height=H]

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "block", "cell"], 1)}

# Draw every box on the layer of its kind
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# Color the kinds: the die and the hardened blocks as frames, cells filled
colors = {"die": (0x000000, 1), "block": (0x8f8f8f, 1), "cell": (0x1f3f5f, 0)}
for name, number in (("die", 1), ("block", 2), ("cell", 3)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color, pattern = colors[name]
    properties.fill_color = colors[name][0]
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 900)), int(globals().get("height", 500)))
print("picture: wrote " + out)

# Placed layout picture, drawn from the outline list that report_place.tcl writes
import pya

colors = {"die": 0x404040, "cell": 0x9090a0, "flop": 0x2a7a2a, "macro": 0x3060c0,
          "halo": 0xe8b0b0, "keepout": 0xd02020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("herkimer_sm")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}

with open(boxes_file) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for number, kind in enumerate(colors, 1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(image_file, 1200, 1080)

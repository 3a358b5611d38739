# ----------------------------------------------------------------------------
# layout_picture.py: PNG of a placed level, units in colours
# ----------------------------------------------------------------------------
# Run by make pictures, from the boxes that flow/picture.tcl writes.

import pya

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {}
die = None

with open(boxes) as lines:
    for line in lines:
        unit, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            die = box
            unit = "outline"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers), 0, unit)
        if unit == "outline":
            top.shapes(layers[unit]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                       pya.DPoint(box.left, box.top), box.p1], 2.0))
        else:
            top.shapes(layers[unit]).insert(box)

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.max_hier()
for number, unit in enumerate(sorted(layers, key=lambda name: layers[name])):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    colour = 0x000000 if unit == "outline" else 0x555555 if unit == "macro" else PALETTE[number % len(PALETTE)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit != "macro" else 5
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(10, 10))
width = int(width) if "width" in globals() else 900
height = int(width * die.height() / die.width())
view.save_image(png, width, height)

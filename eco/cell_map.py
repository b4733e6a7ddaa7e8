# Draws cells from a box list, new ones in red (klayout -zz -r cell_map.py -rd boxes=F -rd window=W -rd out=PNG)

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cells")
layers = {kind: layout.layer(pya.LayerInfo(number, 0)) for number, kind in enumerate(("cell", "macro", "new"), 1)}
with open(boxes) as listing:
    for line in listing:
        kind, *values = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*(float(value) for value in values)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for source, frame, fill in (("1/0", 0xb0b0b0, 0xe4e4e4), ("2/0", 0x4060a0, 0xc8d8f0), ("3/0", 0xc00000, 0xff3030)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

x0, y0, x1, y1 = (float(value) for value in window.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1200
view.save_image(out, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"cell map: {out}")

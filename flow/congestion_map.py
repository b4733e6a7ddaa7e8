# Draws the global route's overflow over the outline and blocks (klayout -zz -r congestion_map.py -rd NAME=VALUE ...)

import re

import pya

settings = {name: globals()[name] for name in ("outline", "blocks", "congestion", "window", "out")}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")

# Outline and blocks, in um
outline_layer = layout.layer(pya.LayerInfo(1, 0))
block_layer = layout.layer(pya.LayerInfo(2, 0))
values = [float(value) for value in settings["outline"].split()]
top.shapes(outline_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])]))
for box in settings["blocks"].split(";"):
    top.shapes(block_layer).insert(pya.DBox(*(float(value) for value in box.split())))

# Overflow markers by how far usage exceeds capacity
bands = [(1.0, 1.25, 0xffb000), (1.25, 1.5, 0xff6000), (1.5, 1e9, 0xd00000)]
band_layers = [layout.layer(pya.LayerInfo(10 + index, 0)) for index in range(len(bands))]
marker = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = "
                    r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
counts = [0] * len(bands)
with open(settings["congestion"]) as report:
    for capacity, usage, _, x0, y0, x1, y1 in marker.findall(report.read()):
        ratio = int(usage) / max(int(capacity), 1)
        for index, (low, high, _) in enumerate(bands):
            if low <= ratio < high:
                top.shapes(band_layers[index]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
                counts[index] += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [("1/0", 0x404040, 0xf4f4f4, 0), ("2/0", 0x4060a0, 0xc8d8f0, 0)]
styles += [(f"{10 + index}/0", color, color, 0) for index, (_, _, color) in enumerate(bands)]
for source, frame, fill, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

x0, y0, x1, y1 = (float(value) for value in settings["window"].split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
width = 1600
view.save_image(settings["out"], width, int(width * (y1 - y0) / (x1 - x0)))
print(f"congestion map: {settings['out']}, gcells over capacity by up to 25%, 50% and more: "
      f"{counts[0]}, {counts[1]}, {counts[2]}")

# Draws a supply net's static drop over the outline and blocks from the solver's voltage file
# (klayout -zz -r drop_map.py -rd NAME=VALUE ...): voltages, supply (V), ground (1 for a ground net), limit (%),
# outline, blocks, title, out

import csv

import pya

settings = {name: globals()[name] for name in ("voltages", "supply", "ground", "limit", "outline", "blocks", "out")}
supply = float(settings["supply"])
ground = settings["ground"] == "1"
limit = float(settings["limit"])

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
outline_layer = layout.layer(pya.LayerInfo(1, 0))
block_layer = layout.layer(pya.LayerInfo(2, 0))
values = [float(value) for value in settings["outline"].split()]
top.shapes(outline_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in zip(values[0::2], values[1::2])]))
for box in settings["blocks"].split(";"):
    if box.strip():
        top.shapes(block_layer).insert(pya.DBox(*(float(value) for value in box.split())))

# Worst drop in each 4 um tile, in bands of a fifth of the limit
tile = 4.0
worst = {}
with open(settings["voltages"]) as table:
    rows = csv.reader(table)
    header = next(rows)
    if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise SystemExit(f"drop map: unexpected header {header}")
    for row in rows:
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        drop = 100.0 * (volts if ground else supply - volts) / supply
        key = (int(x // tile), int(y // tile))
        worst[key] = max(drop, worst.get(key, 0.0))
if not worst:
    raise SystemExit("drop map: no pin in the voltage file")

colors = [0x2040c0, 0x20a0c0, 0x40c040, 0xe0c000, 0xff6000, 0xd00000]
band_layers = [layout.layer(pya.LayerInfo(10 + index, 0)) for index in range(len(colors))]
counts = [0] * len(colors)
for (i, j), drop in worst.items():
    band = min(int(drop / (limit / 5)), len(colors) - 1)
    top.shapes(band_layers[band]).insert(pya.DBox(i * tile, j * tile, (i + 1) * tile, (j + 1) * tile))
    counts[band] += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [("1/0", 0x404040, 0xf4f4f4), ("2/0", 0x4060a0, 0xffffff)]
styles += [(f"{10 + index}/0", color, color) for index, color in enumerate(colors)]
for source, frame, fill in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
box = top.dbbox()
view.zoom_box(box.enlarged(2.0, 2.0))
width = 1200
view.save_image(settings["out"], width, int(width * box.height() / box.width()))
bands = ", ".join(f"{count} under {limit / 5 * (index + 1):.1f}%" if index < len(colors) - 1 else f"{count} above"
                  for index, count in enumerate(counts))
print(f"drop map: {settings['out']}, {len(worst)} tiles of {tile:.0f} um: {bands}, worst {max(worst.values()):.2f}%")

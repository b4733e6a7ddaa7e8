# V1 cuts drawn inside each standard cell, as a Tcl dict (klayout -zz -r cell_cuts.py -rd gds=... -rd out=...)

import pya

cuts = {}
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    layer = layout.find_layer(21, 0)
    if layer is None:
        continue
    for cell in layout.each_cell():
        boxes = [shape.bbox() for shape in cell.shapes(layer).each()]
        if boxes:
            cuts[cell.name] = [[value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)]
                               for box in boxes]

with open(out, "w") as file:
    for name in sorted(cuts):
        boxes = " ".join("{%s}" % " ".join("%.4f" % value for value in box) for box in cuts[name])
        file.write("%s {%s}\n" % (name, boxes))

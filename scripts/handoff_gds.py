"""Read-back of a level's hand-off GDS by KLayout: its top cell against the LEF's size, and its blocks' layouts."""

import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def main():
    if len(sys.argv) < 4:
        print("usage: handoff_gds.py DESIGN GDS LEF [BLOCK=BLOCK_LEF ...]")
        return 2
    design, gds, lef = sys.argv[1:4]
    blocks = dict(argument.split("=", 1) for argument in sys.argv[4:])
    label = "readback gds %s" % design
    faults = []

    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        print("%s: FAIL, top cells %s, not %s" % (label, tops, design))
        return 1
    top = layout.cell(design)
    box = top.dbbox()
    size = lef_size(lef, design)
    if size is None:
        faults.append("%s has no SIZE for %s" % (lef, design))
    elif abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - size[0]) > 1e-3 \
            or abs(box.height() - size[1]) > 1e-3:
        faults.append("the layout spans %s, the LEF %.3f x %.3f um" % (box, size[0], size[1]))
    print("%s: top cell %s spans %s, %d cells, %d layers" % (label, design, box, layout.cells(), layout.layers()))

    # A block must be merged as its own layout, not left as an empty abstract.
    for block, block_lef in blocks.items():
        cell = layout.cell(block)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)
        if cell is None or cell.is_empty():
            faults.append("block %s has no layout" % block)
            continue
        block_size = lef_size(block_lef, block)
        block_box = cell.dbbox()
        if block_size is None or abs(block_box.width() - block_size[0]) > 1e-3 \
                or abs(block_box.height() - block_size[1]) > 1e-3:
            faults.append("block %s spans %s, against its LEF %s" % (block, block_box, block_size))
        print("%s: block %s placed %d times, spans %s" % (label, block, placed, block_box))

    if faults:
        print("\n".join(faults))
        print("%s: FAIL, %d faults" % (label, len(faults)))
        return 1
    print("%s: pass, top cell and size as in the LEF" % label)
    return 0


if __name__ == "__main__":
    sys.exit(main())

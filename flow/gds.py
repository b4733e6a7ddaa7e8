# Streams a routed DEF to GDS with the cells' own layouts (klayout -zz -r gds.py -rd NAME=VALUE ...)

import re
import sys

import pya

settings = {name: globals()[name] for name in ("routed_def", "out", "top", "lyt", "lefs", "gds", "blocks", "allow_empty")}

technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
config = options.lefdef_config

# The technology file gives LEF paths relative to the DEF's folder, where vias would then go missing with only a
# warning. Every LEF is therefore named here by its full path.
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = settings["gds"].split()
options.lefdef_config = config

layout = pya.Layout()
layout.read(settings["routed_def"], options)

# Hardened blocks fill their empty cells. Their standard cells are the same as the design's own, so the cells
# that stand already are kept rather than read in a second time.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for block in settings["blocks"].split():
    layout.read(block, block_options)

top = layout.cell(settings["top"])
if top is None:
    sys.exit(f"gds: {settings['routed_def']} has no cell {settings['top']}")

# Cells without a layout
allowed = re.compile(settings["allow_empty"])
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = sorted(name for name in empty if not allowed.fullmatch(name))
if unexpected:
    sys.exit(f"gds: {len(unexpected)} cells have no layout: {' '.join(unexpected[:20])}")

# The design's cell and what it places, nothing else of the cell libraries
save = pya.SaveLayoutOptions()
save.format = "GDS2"

# No dates in the header, so that one layout always streams to the same bytes
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(settings["out"], save)
print(f"gds: wrote {settings['out']}: {len(list(top.each_child_cell()))} cell kinds, "
      f"{len(empty)} without layout ({' '.join(sorted(empty))})")

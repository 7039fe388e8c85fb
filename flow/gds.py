# ============================================================================
# gds.py    GDS of the routed layout, cells kept as instances
# ============================================================================

import re
import sys

import klayout.db as db

# Variables from the command line (klayout -rd)
def_path = globals()["def"]
lef_paths = lefs.split()
cell_paths = cells.split()
empty_allowed = re.compile(allow_empty)

# ----------------------------------------------------------------------------
# Routed layout from the DEF
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
# Cells are read as LEF abstracts and then given their drawn layout below.
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Drawn cells
# ----------------------------------------------------------------------------

# The abstracts are emptied, except the vias, which the DEF defines. Reading
# the kit's GDS then fills each cell of the same name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in cell_paths:
    layout.read(path)

missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")
]
refused = [name for name in missing if not empty_allowed.fullmatch(name)]
for name in missing:
    print(f"gds: {name} has no layout{'' if name in refused else ', allowed'}")
if refused:
    sys.exit(f"gds: {len(refused)} cells without layout")

# Top cells of the kit's files that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds: wrote {out} with {layout.cells()} cells")

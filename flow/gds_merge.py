# ------------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------------------

# Run by KLayout, with its inputs given as -rd NAME=VALUE: design (routed
# DEF), top, tech (.lyt), lefs, cells (GDS files), empty (pattern of cells
# without a layout) and gds (output).

import re
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so the message is
# printed and the status given as a number.
def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# The LEF files are named here with their full paths. The technology file
# names them relative to the DEF's folder, and a DEF read from elsewhere then
# loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# The LEF views of the cells are dropped for their drawn layouts below. Vias
# stay, since the DEF's routing uses them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cells.split():
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone, with a check for cells left empty
# ------------------------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
missing = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds_merge: {cell.name} has no layout and stays empty")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {' '.join(missing[:5])}")

merged.write(gds)
print(f"gds_merge: wrote {gds}")

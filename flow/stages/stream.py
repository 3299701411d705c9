# ----------------------------------------------------------------------
# stream.py    GDS of a level from its DEF and cells
# ----------------------------------------------------------------------

# The LEFs come with full paths, so nothing depends on the folder of the
# DEF. A cell with a layout among the GDS files takes it; a memory
# without one stays an empty cell of its name, a black box.

import sys

import pya

lef_files    = lefs.split()
layout_files = layouts.split()

# Layer map and reader settings of the kit's technology
kit = pya.Technology()
kit.load(technology)
options = kit.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# All layouts go into one library. A hardened block's GDS holds its own
# copies of the kit's cells; read after the kit's, they are skipped by
# name, so the block's instances fall onto the kit's cells instead of
# copies renamed CELL$1. A level with the kit's GDS alone reads the same.
cells = pya.Layout()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layout_files:
    cells.read(path, merge)
cell_layouts = [cells]
options.lefdef_config.macro_layouts = cell_layouts

design_layout = pya.Layout()
design_layout.read(design, options)

# Cells left without a layout
drawn = set()
for cells in cell_layouts:
    drawn.update(cell.name for cell in cells.each_cell())
top = design_layout.top_cell()
abstract = sorted(
    cell.name
    for cell in design_layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.name not in drawn and not cell.name.startswith("VIA")
)
print(f"stream: {top.name}, {design_layout.cells()} cells, abstract: {', '.join(abstract) or 'none'}")

# Time fields written as zero, so that a level streamed again from the
# same DEF gives the same bytes. The key of the level above and the GDS
# hash in a passed sign-off report then stay valid.
fixed_time = pya.SaveLayoutOptions()
fixed_time.format = "GDS2"
fixed_time.gds2_write_timestamps = False
design_layout.write(output, fixed_time)
sys.exit(0)

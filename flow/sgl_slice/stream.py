# =============================================================================
# stream.py             Slice GDS from the final DEF and the cell layouts
# =============================================================================
#
# Run by KLayout with -rd design_def=, lyt=, lefs=, gds=, empty=, out= and top=.

import fnmatch
import sys

import pya

# The technology file's own LEF paths count from the DEF's folder, and a
# layout streamed elsewhere would lose its vias, so the LEFs are given here.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design_def, options)

# Cell layouts replace the LEF views of the same name
for path in gds.split():
    layout.read(path)

top_cell = layout.cell(top)
if top_cell is None:
    print("stream: no top cell " + top)
    sys.exit(1)

# Library cells that the design does not use go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Every cell but the black boxes has a layout. A black box keeps no shapes:
# its LEF pins, 24 nm from its own supply bars, broke the M4 spacing rule.
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
        cell.clear_shapes()
    elif cell.is_empty() and cell.child_cells() == 0:
        missing.append(cell.name)
if missing:
    print("stream: cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

top_cell.write(out)
print("stream: wrote %s, %d cells" % (out, len(top_cell.called_cells()) + 1))

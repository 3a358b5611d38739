# ----------------------------------------------------------------------------
# stream_gds.py: DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/stream_gds.py -rd def_file=... -rd lefs="a.lef b.lef"
#   -rd gds="cells.gds macro.gds" -rd lyt=sky130hd.lyt -rd out=final.gds -rd top=NAME

import sys

import klayout.db as db

# ============================================================================
# Technology and LEF/DEF options
# ============================================================================

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths are given whole, since the technology's own paths count from the
# DEF's folder and a missing LEF only costs a warning and the vias.
config.lef_files = lefs.split()
config.read_lef_with_def = False

# ============================================================================
# Read, merge, check and write
# ============================================================================

layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no top cell {top}")

# The DEF reader draws each cell from its LEF outline and pins. The cells'
# own layouts replace them from the kit's and the blocks' GDS files.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    layout.read(path, merge)

missing = []
for index in top_cell.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell() or child.is_empty():
        missing.append(child.name)
if missing:
    sys.exit("stream_gds: cells without a layout: " + " ".join(sorted(missing)[:20]))

# Only the top cell and what it places are written, not the rest of the
# libraries.
save = db.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print(f"stream_gds: {top} written to {out}, {len(list(top_cell.each_child_cell()))} child cells")

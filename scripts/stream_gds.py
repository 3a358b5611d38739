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
config.macro_layout_files = gds.split()

# Macros come from their GDS, never from their LEF outlines.
config.macro_resolution_mode = 1

# ============================================================================
# Read, check and write
# ============================================================================

layout = db.Layout()
layout.read(def_file, options)

top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no top cell {top}")

missing = []
for index in top_cell.each_child_cell():
    child = layout.cell(index)
    if child.is_ghost_cell() or child.is_empty():
        missing.append(child.name)
if missing:
    sys.exit("stream_gds: cells without a layout: " + " ".join(sorted(missing)[:20]))

layout.write(out)
print(f"stream_gds: {top} written to {out}, {len(list(top_cell.each_child_cell()))} child cells")

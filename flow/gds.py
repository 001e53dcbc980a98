# Streams a final DEF to GDS with the layouts of the kit's cells, the
# memories and, at the top, the partition.
# klayout -zz -r flow/gds.py -rd def=D -rd lefs="L..." -rd gds="G..." -rd map=M -rd out=O

import os
import re
import sys

import klayout.db as db

# Cells with no shapes of their own in the kit's memory views
EMPTY_ALLOWED = re.compile(
    r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# DEF with the technology's layer map. Cells and blocks come in as empty
# cells of their own name, which the GDS files fill.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
# LEF paths would count from the DEF's folder, so they are made absolute.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cell layouts
# A partition's GDS holds the kit's cells too, so a cell that is read again
# replaces the earlier copy instead of doubling its shapes.
for path in gds.split():
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, gds_options)

# Every cell under the design needs a layout.
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
        empty.add(cell.name)
if empty:
    print("no layout for: " + " ".join(sorted(empty)))
    sys.exit(1)

# Without the writer's clock in the library and cell headers, a stream of
# the same layout gives the same file, which the sign-off reports name by
# its checksum.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"wrote {out}: top cell {top.name}, {len(list(top.called_cells()))} cells below it")

# ----------------------------------------------------------------------
# cell_moved.py    copy of a top's GDS with one cell moved
# ----------------------------------------------------------------------

# cell_moved.py INPUT OUTPUT
# The first standard cell of the top cell, in name order, moves one
# placement site (0.054 um) to the east. The copy is written without
# time fields, as the flow's stream is, so the move is its only change.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

instances = sorted((instance for instance in top.each_inst() if instance.cell.name.endswith("_ASAP7_75t_R")),
                   key=lambda instance: (instance.cell.name, instance.trans.disp.x, instance.trans.disp.y))
if not instances:
    sys.exit("cell_moved: no standard cell in %s" % sys.argv[1])
moved = instances[0]
step = int(round(0.054 / layout.dbu))
print("case: %s at %s moved by %d database units" % (moved.cell.name, moved.trans, step))
moved.transform(db.Trans(step, 0))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)

# ----------------------------------------------------------------------
# top_cell_moved.py    one standard cell of the top moved by one site
# ----------------------------------------------------------------------

# Run as klayout -zz -r CASE -rd input=GDS -rd output=GDS

import sys

import pya

expected_miss = "instances"

# One site of the kit's rows
site = 0.054

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

# The lowest, then leftmost, instance of a cell with a base layer: no
# router via, tile, fill or tap
chosen = None
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("VIA", "dpc")) or "FILL" in name or "DECAP" in name or "TAP" in name:
        continue
    place = (instance.trans.disp.y, instance.trans.disp.x)
    if chosen is None or place < chosen[0]:
        chosen = (place, instance, name)
if chosen is None:
    sys.exit(f"case: no standard cell in the top of {input}")

place, instance, name = chosen
instance.transform(pya.Trans(pya.Vector(round(site / layout.dbu), 0)))
print(f"case: {name} at ({place[1] * layout.dbu:.3f}, {place[0] * layout.dbu:.3f}) moved east by {site} um")
layout.write(output)

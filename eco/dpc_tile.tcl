# ----------------------------------------------------------------------
# dpc_tile.tcl    B0 ECO settings of the tile
# ----------------------------------------------------------------------

# Slew is repaired to 85 ps, 5% under the B0 limit of 90 ps, where A0's
# flow repaired to 84 ps of 120 ps. Only the few nets that A0 left
# between 85 and 120 ps change.
set repair_slew_margin 5

# Hold is repaired to 3 ps over the B0 uncertainty, a margin for the
# estimated wires of new buffers until they are routed. The setup
# margin keeps the repair off paths within 20 ps of their limit.
set eco_hold_margin    3
set eco_setup_margin   20


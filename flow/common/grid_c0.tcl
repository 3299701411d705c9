# ----------------------------------------------------------------------
# grid_c0.tcl    supply grid figures of the C0 grade
# ----------------------------------------------------------------------

# Read after grid.tcl by both C0 levels, so that the tile's feed points
# and the top's M7 straps agree in C0 as they do in A0.

# ----------------------------------------------------------------------
# Landing of the top's M7 straps on the tile's M6 straps
# ----------------------------------------------------------------------

# At 1.0 GHz the top's share of the drop needs a cut of at least 7%
# against A0's. Halving the landing pitch to 2.56 um, a divisor of A0's
# 5.12 um, brings a landing of each net within 1.28 um of any point of
# an M6 strap, so the M6 run that both levels count is half as long.
# The offset stays, so VDD lands on every A0 landing of VDD and halfway
# between them, and VSS half a pitch further on, where A0 had no landing.
set grid_landing_pitch  2.56

# ----------------------------------------------------------------------
# settings.tcl    B1 ECO settings of the cluster top
# ----------------------------------------------------------------------

# The compare, ERROR[3], its refresh copy, the ring-side mirror bit and
# their set, clear and read gates come to about 30 cells. A larger copy
# means the cones reached past the port register, so the ECO stops.
set eco_expected_cells 30

# Nets of more pins than this, the clock leaves and scan_en, place no
# new cell
set eco_place_fanout   16

# The compare reads the 31 output bits of the port register, whose weak
# flops (SDFHx1) stand along about 100 um of the spine, so the slew repair
# buffers most of its taps. Every added cell counts against the touched
# budget of 1% (172 of B0's 17,275 instances), and the ECO stops at 100.
set eco_cell_limit     100

# New nets are repaired to 81 ps, 10% under the limit of 90 ps, a margin
# for the estimated wires until they are routed
set repair_slew_margin 10

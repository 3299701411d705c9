# ----------------------------------------------------------------------
# settings.tcl    B1 ECO settings of the cluster top
# ----------------------------------------------------------------------

# The compare, ERROR[3], its refresh copy, the ring-side mirror bit and
# their set, clear and read gates come to about 30 cells. A larger copy
# means the cones reached past the port register, so the ECO stops.
set eco_expected_cells 30

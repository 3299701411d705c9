# ----------------------------------------------------------------------
# top_clock_slew.tcl    the tile's leaf weakening on the top
# ----------------------------------------------------------------------

set expected_miss clock_slew

source [file dirname [info script]]/tile_clock_slew.tcl

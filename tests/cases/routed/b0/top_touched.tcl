# ----------------------------------------------------------------------
# top_touched.tcl    the tile's 5% of changes on the top
# ----------------------------------------------------------------------

set expected_miss touched

source [file dirname [info script]]/tile_touched.tcl

# ----------------------------------------------------------------------
# top_tile_moved.tcl    tile 5 moved by one micron along its row
# ----------------------------------------------------------------------

set expected_miss tiles

source [file dirname [info script]]/../../b1/touched/top_tile_moved.tcl

# ----------------------------------------------------------------------
# top_slvt_share.tcl    every second cell of B3's top swapped for its SLVT twin
# ----------------------------------------------------------------------

set expected_miss slvt_share

source [file dirname [info script]]/../../routed/database/tile_slvt_share.tcl

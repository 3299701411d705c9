# ----------------------------------------------------------------------
# top_slvt_share.tcl    the tile's SLVT swap on the top
# ----------------------------------------------------------------------

set expected_miss slvt_share

source [file dirname [info script]]/tile_slvt_share.tcl

# ----------------------------------------------------------------------
# top_hold_buffers.tcl    the tile's holdN naming on the top
# ----------------------------------------------------------------------

set expected_miss hold_buffers

# Renamed cells are strangers to the level's extraction, so this copy
# is extracted afresh
set case_parasitics extract

source [file dirname [info script]]/tile_hold_buffers.tcl

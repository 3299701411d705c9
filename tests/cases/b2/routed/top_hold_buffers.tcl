# ----------------------------------------------------------------------
# top_hold_buffers.tcl    B2's top buffers named holdN until 10% of the area
# ----------------------------------------------------------------------

set expected_miss hold_buffers

# Renamed cells are strangers to B2's extraction, so this copy is
# extracted afresh
set case_parasitics extract

source [file dirname [info script]]/../../routed/database/tile_hold_buffers.tcl

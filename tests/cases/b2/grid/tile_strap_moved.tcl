# ----------------------------------------------------------------------
# tile_strap_moved.tcl    one VDD strap of the tile shifted by 0.5 um
# ----------------------------------------------------------------------

set expected_miss supply_wiring

source [file dirname [info script]]/../../grid/tile_strap_moved.tcl

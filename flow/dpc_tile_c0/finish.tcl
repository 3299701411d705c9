# ----------------------------------------------------------------------
# finish.tcl    pin band of the C0 tile opened for the top
# ----------------------------------------------------------------------

# The M6 obstruction along the pin edge only kept the tile's own router
# out of the band. Taken out of the final database, it leaves the band
# free in the abstract, so the top can reach neighbouring pins on M6
# tracks of their own. Closed in the abstract as well, it left the top
# only M5, and 16 spacing faults at the pins.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
    }
}

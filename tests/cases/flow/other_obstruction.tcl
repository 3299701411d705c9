# ----------------------------------------------------------------------
# other_obstruction.tcl    C0 finish stage with a second M6 obstruction
# ----------------------------------------------------------------------

# Run as an extra of the C0 tile's finish stage, ahead of the tile's own
# finish.tcl. A 10 um square of M6 is closed in the middle of the tile,
# away from the pin band, and must stay in the final DEF.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
odb::dbObstruction_create $block [[$block getTech] findLayer M6] \
    [expr {40 * $micron}] [expr {40 * $micron}] [expr {50 * $micron}] [expr {50 * $micron}]

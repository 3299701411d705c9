# ----------------------------------------------------------------------
# finish.tcl    pin band of the C0 tile opened for the top
# ----------------------------------------------------------------------

# The M6 obstruction along the pin edge only kept the tile's own router
# out of the band. Taken out of the final database, it leaves the band
# free in the abstract, so the top can reach neighbouring pins on M6
# tracks of their own. Closed in the abstract as well, it left the top
# only M5, and 16 spacing faults at the pins.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set band   [list [$die xMin] [expr {[$die yMax] - round($pin_band * $micron)}] [$die xMax] [$die yMax]]

# Band as the floorplan drew it
set found {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $band} {
        lappend found $obstruction
    }
}

# The stage stops on any other count rather than guess, because any
# other M6 obstruction must stay in the abstract.
if {[llength $found] != 1} {
    fail "finish: [llength $found] M6 obstructions on the pin band ($band), not one"
}
odb::dbObstruction_destroy [lindex $found 0]

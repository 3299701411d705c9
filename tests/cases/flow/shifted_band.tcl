# ----------------------------------------------------------------------
# shifted_band.tcl    C0 finish stage with its pin band moved
# ----------------------------------------------------------------------

# Run as an extra of the C0 tile's finish stage, ahead of the tile's own
# finish.tcl. The M6 band is drawn again 0.1 um lower, so the band
# removal finds nothing on its box and must stop.
set block  [ord::get_db_block]
set shift  [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ne "M6"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $west [expr {$south - $shift}] $east [expr {$north - $shift}]
}

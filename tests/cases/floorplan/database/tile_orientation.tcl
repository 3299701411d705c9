# ----------------------------------------------------------------------
# tile_orientation.tcl    tile memory turned to face the core edge
# ----------------------------------------------------------------------

set expected_miss orientation

# The first mirrored memory stands on the west side with its pins to the
# east. Unmirrored in place, its pins face the west edge.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
        set west  [[$inst getBBox] xMin]
        set south [[$inst getBBox] yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $west $south
        $inst setPlacementStatus FIRM
        break
    }
}

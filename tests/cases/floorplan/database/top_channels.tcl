# ----------------------------------------------------------------------
# top_channels.tcl    tiles of the second column moved 4 um east
# ----------------------------------------------------------------------

set expected_miss channels

foreach name {u_tile_1 u_tile_5} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4 * $dbu}] $y
    $inst setPlacementStatus FIRM
}

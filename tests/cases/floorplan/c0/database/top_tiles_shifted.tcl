# ----------------------------------------------------------------------
# top_tiles_shifted.tcl    second column of C0 tiles one site east
# ----------------------------------------------------------------------

set expected_miss kept-tiles

# The channels stay within their limit and the rows stay aligned.
foreach name {u_tile_1 u_tile_5} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# top_landings.tcl    M7 strap over one tile landing removed
# ----------------------------------------------------------------------

set expected_miss landings

# The third VDD strap over u_tile_2, which the tile's analysis takes as
# a feed point
set tile [[$block findInst u_tile_2] getBBox]
set over {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] >= [$box getDY]} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= [$tile xMin] && $x <= [$tile xMax] && [$box yMin] < [$tile yMax] && [$box yMax] > [$tile yMin]} {
            lappend over [list $x $box]
        }
    }
}
odb::dbSBox_destroy [lindex [lsort -integer -index 0 $over] 2 1]

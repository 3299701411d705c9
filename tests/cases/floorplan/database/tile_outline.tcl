# ----------------------------------------------------------------------
# tile_outline.tcl    tile outline widened by 12 um
# ----------------------------------------------------------------------

set expected_miss outline

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 12 * $dbu}] [$die yMax]]

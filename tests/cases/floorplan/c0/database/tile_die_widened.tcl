# ----------------------------------------------------------------------
# tile_die_widened.tcl    C0 tile die one site wider than A0's
# ----------------------------------------------------------------------

set expected_miss kept-outline

# One site keeps the aspect within its margin, so only the comparison
# with A0 sees it.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]

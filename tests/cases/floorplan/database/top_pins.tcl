# ----------------------------------------------------------------------
# top_pins.tcl    A input moved to the east end of the spine
# ----------------------------------------------------------------------

set expected_miss pins

set die [$block getDieArea]
set x   [expr {([$die xMax] - 0.24 * $dbu) / double($dbu)}]
set y   [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name a_valid -layer M4 -location [list $x [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]] \
    -pin_size {0.48 0.024} -force_to_die_boundary

# ----------------------------------------------------------------------
# top_layers.tcl    cluster port drawn on M8
# ----------------------------------------------------------------------

set expected_miss layers

set pin [[lindex [[$block findBTerm a_valid] getBPins] 0] getBBox]
set y   [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
place_pin -pin_name a_valid -layer M8 -location [list 0.24 $y] -pin_size {0.48 0.04} -force_to_die_boundary

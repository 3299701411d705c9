# ----------------------------------------------------------------------
# tile_layers.tcl    tile pin drawn on M7
# ----------------------------------------------------------------------

set expected_miss layers

set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name beat_valid -layer M7 -location [list 20.016 $north] -pin_size {0.032 0.48} -force_to_die_boundary

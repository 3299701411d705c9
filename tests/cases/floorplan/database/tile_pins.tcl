# ----------------------------------------------------------------------
# tile_pins.tcl    tile pin moved to the west edge
# ----------------------------------------------------------------------

set expected_miss pins

place_pin -pin_name beat_valid -layer M4 -location {0.24 30.012} -pin_size {0.48 0.024} -force_to_die_boundary

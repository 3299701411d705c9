# ----------------------------------------------------------------------
# tile_signal_layers.tcl    tile signal routing set up to M7
# ----------------------------------------------------------------------

set expected_miss layers

set signal_layers M2-M7

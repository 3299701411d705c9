# ----------------------------------------------------------------------
# top_signal_layers.tcl    cluster signal routing set up to M8
# ----------------------------------------------------------------------

set expected_miss layers

set signal_layers M2-M8

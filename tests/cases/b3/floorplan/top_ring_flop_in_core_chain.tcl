# ----------------------------------------------------------------------
# top_ring_flop_in_core_chain.tcl    ring mirror bit stitched into a core chain
# ----------------------------------------------------------------------

set expected_miss chain-clocks

source [file dirname [info script]]/../../b1/floorplan/top_ring_flop_in_core_chain.tcl

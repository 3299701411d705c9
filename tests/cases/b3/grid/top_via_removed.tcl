# ----------------------------------------------------------------------
# top_via_removed.tcl    one VDD via below M8 removed
# ----------------------------------------------------------------------

set expected_miss supply_wiring

source [file dirname [info script]]/../../b1/grid/top_via_removed.tcl

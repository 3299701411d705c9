# ----------------------------------------------------------------------
# place.tcl    scan chains, timing-driven placement and repair
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

open_stage
read_constraints
set_dont_use $repair_dont_use

# First placement, which orders the scan chains
global_placement -density $place_density -skip_io
if {[file exists flow/$flow_block/stitch.tcl]} {
    source flow/$flow_block/stitch.tcl
} else {
    source flow/scan/stitch.tcl
}
check_constraints

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -skip_io
estimate_parasitics -placement

# Slew, capacitance and fanout, which also gives scan_en its buffer tree
repair_electrical
detailed_placement
check_placement -verbose
global_connect
foreach extra $::env(FLOW_EXTRA) {
    source $extra
}

# Checks
check_constraints
check_macros
check_supply

estimate_parasitics -placement
report_stage
save_stage

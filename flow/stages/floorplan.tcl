# ----------------------------------------------------------------------
# floorplan.tcl    block floorplan, checks and scan flops
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

open_stage
read_constraints
source flow/common/grid.tcl

# Outline, macros, pins, taps and supply grid of the level
source flow/$flow_block/floorplan.tcl
foreach extra $::env(FLOW_EXTRA) {
    source $extra
}

# Checks, with the constraints before the scan inputs are opened
check_constraints
check_macros

# Scan flops, which join the supply nets as they are made
source flow/scan/swap.tcl
global_connect
check_supply -floorplanning

report_stage
save_stage

# ----------------------------------------------------------------------
# cts.tcl    clock tree and timing repair at SS and FF
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

open_corners SS FF
read_constraints
set_dont_use $repair_dont_use

# Every port that switches is met by a buffer of its own
buffer_bare_ports BUFx2_ASAP7_75t_R

# Tree of the level
if {![file exists flow/$flow_block/clock.tcl]} {
    fail "no clock tree script flow/$flow_block/clock.tcl"
}
source flow/$flow_block/clock.tcl
detailed_placement

# Constraints again, so that the port budgets count from the registers'
# mean arrival on the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1 > $flow_reports/cts.latency.rpt
report_timing_summary cts.tree

# Nets that the tree's cells and placement pushed over the slew margin
repair_electrical

# Setup first, then hold at SS and FF to 10 ps of slack. The margin
# covers the 5 ps that B0 adds to the hold uncertainty and the few ps by
# which the top's flat timing reads hold inside a tile worse.
repair_timing -setup
repair_timing -hold -hold_margin 10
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
check_port_buffers

estimate_parasitics -placement
report_stage
report_timing_summary cts.repaired
report_hold_buffers
report_checks -path_delay min -scenes FF -format end -group_path_count 10 >> $flow_reports/cts.rpt
report_clock_skew -digits 1 >> $flow_reports/cts.rpt
save_stage

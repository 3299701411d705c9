# ----------------------------------------------------------------------
# route.tcl    global and detailed routing with repair
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

open_corners SS FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The route must end without overflow; the congestion report names the
# places where it did not.
global_route -verbose -congestion_report_file $flow_reports/route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary route.global

# Repair on the global routes, with the tree stage's hold margin, then
# the moved cells' nets again
repair_electrical
repair_timing -setup
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_reports/route.congestion.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_timing_summary route.repaired

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The route stops after 64 passes whatever is left, and its report then
# holds the violations that remain
detailed_route \
    -output_drc      $flow_reports/route.drc.rpt \
    -droute_end_iter 64
set antennas [check_antennas -report_file $flow_reports/route.antenna.rpt]
foreach extra $::env(FLOW_EXTRA) {
    source $extra
}

# Checks
check_constraints
check_macros
check_supply
check_port_buffers
check_route_report $flow_reports/route.drc.rpt
if {$antennas > 0} {
    fail "$antennas antenna violations, see $flow_reports/route.antenna.rpt"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage
extract_wires
report_stage
report_hold_buffers
report_timing_summary route.extracted

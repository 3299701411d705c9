# ----------------------------------------------------------------------
# finish.tcl    fill cells and the final database
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

open_corners SS FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Every gap in the rows is filled, with the threshold flavour of its
# neighbours; the taps stay where they are. Decap cells are left out,
# because their metal can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
foreach extra $::env(FLOW_EXTRA) {
    source $extra
}

# Checks
check_constraints
check_macros
check_supply
check_port_buffers
check_filled_rows

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage
extract_wires
report_stage
report_hold_buffers
report_timing_summary finish
report_clock_latency -digits 1 > $flow_reports/finish.latency.rpt

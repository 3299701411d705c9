# ----------------------------------------------------------------------
# top_over_budget.tcl    one instance more touched than the budget allows
# ----------------------------------------------------------------------

set expected_miss touched

source [file dirname [info script]]/../../b1/touched/top_over_budget.tcl

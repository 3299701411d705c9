# ----------------------------------------------------------------------
# unconstrained_endpoint.tcl    drops the budgets of the result outputs
# ----------------------------------------------------------------------

unset_output_delay -clock clk [get_ports result_*]

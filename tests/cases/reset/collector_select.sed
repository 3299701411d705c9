# ----------------------------------------------------------------------
# collector_select.sed    collector arbiter selection left without reset
# ----------------------------------------------------------------------

# file    rtl/spine/dpc_collector.sv
# level   dpc
# run     +order=together +idle=known
# expect  core control output unknown at an edge

/^ *selected *<= 1'b0;$/d

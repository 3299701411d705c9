# ----------------------------------------------------------------------
# reset_sync_clear.sed    reset synchronizers with a synchronous clear
# ----------------------------------------------------------------------

# file    rtl/lib/dpc_reset_sync.sv
# level   dpc
# run     +order=together +idle=known
# expect  core control output unknown just after the assertion of rst_n

s/@(posedge clk or negedge reset_n_async)/@(posedge clk)/

# ----------------------------------------------------------------------
# ring_reset_held.sed    testbench that never releases the ring reset
# ----------------------------------------------------------------------

# file    tests/reset/dpc_reset_tb.sv
# level   dpc
# run     +order=ring_first +idle=known
# expect  no ring answer

s/ring_rst_n = 1'b1;/ring_rst_n = 1'b0;/

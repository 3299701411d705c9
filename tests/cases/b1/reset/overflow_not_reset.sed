# ----------------------------------------------------------------------
# overflow_not_reset.sed    core reset clears ERROR[2:0] but not OVERFLOW
# ----------------------------------------------------------------------

# file    rtl/spine/dpc_registers.sv
# run     +order=together +idle=known
# expect  OVERFLOW unknown

s/^\( *\)error <= 4'd0;/\1error[2:0] <= 3'd0;/

# ----------------------------------------------------------------------
# top_nan_not_reset.sed    ERROR[4]'s reset gate in B3's netlist held off
# ----------------------------------------------------------------------

# run     +order=together +idle=known
# expect  NAN unknown

# The NOR2 that forces ERROR[4]'s next state to 0 in reset, with its
# reset input held low. It names the ECO's mapping of the reset gate, so
# a new mapping leaves this edit unapplied and the case failed.
/ spare_s06_nor2_1 (/,/;$/ {
  s/\.A([^)]*)/.A(1'b0)/
}

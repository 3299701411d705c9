# ----------------------------------------------------------------------
# top_overflow_copy_open.sed    ring copy of OVERFLOW in B2's top with its D input open
# ----------------------------------------------------------------------

# level   dpc
# run     +order=core_first +idle=known
# expect  OVERFLOW's ring copy unknown

/u_ring_stop\.error_copy\[3\]\$_DFFE_PP_/,/;$/ {
  /^ *\.D(/d
}

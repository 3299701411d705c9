# ----------------------------------------------------------------------
# tile_result_valid_open.sed    row-end valid register of B2's tile with its D input open
# ----------------------------------------------------------------------

# level   dpc_tile
# run     +idle=known
# expect  result_valid unknown

/u_control\.result_valid\$_DFF/,/;$/ {
  /^ *\.D(/d
}

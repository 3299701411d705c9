# ----------------------------------------------------------------------
# tile_result_valid.sed    tile row-end valid left without reset
# ----------------------------------------------------------------------

# file    rtl/tile/dpc_tile_control.sv
# level   dpc_tile
# run     +idle=known
# expect  result_valid unknown

/^ *result_valid <= 1'b0;$/d

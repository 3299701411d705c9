# ----------------------------------------------------------------------
# top_leaf_slew.sed    top register tree's leaves weakened to BUFx2
# ----------------------------------------------------------------------

# expected_miss clock_slew

s/^\( *\)BUF[^ ]* \(clkbuf_leaf_[0-9]*_clock_registers[0-9]* \)/\1BUFx2_ASAP7_75t_L \2/

# ----------------------------------------------------------------------
# top_balance.sed    delay cells ahead of the top's register tree
# ----------------------------------------------------------------------

# expected_miss balance

s/^\( *\)BUF[^ ]* \(clock_delay[0-9]* \)/\1HB4xp67_ASAP7_75t_L \2/

# ----------------------------------------------------------------------
# wrong_inversions.chains.awk    chain 3 claims one inversion more
# ----------------------------------------------------------------------

# expect: scan_out[3] follows scan_in[3] after 634 shifts, not inverted

/^chain 3 / { $6 = $6 + 1; edits++ }
{ print }

END { if (edits != 1) exit 1 }

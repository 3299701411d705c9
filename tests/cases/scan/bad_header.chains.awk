# ----------------------------------------------------------------------
# bad_header.chains.awk    chain 1 loses its inversion count
# ----------------------------------------------------------------------

# expect: chain header not understood

/^chain 1 / { $6 = ""; edits++ }
{ print }

END { if (edits != 1) exit 1 }

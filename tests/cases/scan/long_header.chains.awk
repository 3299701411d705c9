# ----------------------------------------------------------------------
# long_header.chains.awk    chain 0 states one flop more than it lists
# ----------------------------------------------------------------------

# expect: chain 0 states 634 flops and lists 633

/^chain 0 / { $5 = $5 + 1; edits++ }
{ print }

END { if (edits != 1) exit 1 }

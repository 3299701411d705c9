# ----------------------------------------------------------------------
# empty_chain.chains.awk    chain 2 is stated with no flops
# ----------------------------------------------------------------------

# expect: chain 2 has no flops

/^chain 2 / { $5 = 0; $6 = 0; edits++ }
{ print }

END { if (edits != 1) exit 1 }

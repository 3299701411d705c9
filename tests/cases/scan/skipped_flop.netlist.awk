# ----------------------------------------------------------------------
# skipped_flop.netlist.awk    chain 2 passes its 300th flop by
# ----------------------------------------------------------------------

# expect: scan_out[2] follows scan_in[2] after 632 shifts, not inverted

FNR == 1 { file++ }

# Flops 299 and 301 of chain 2
file == 1 && /^chain / { chain = $2; position = 0; next }
file == 1 && chain == 2 {
    position++
    if (position == 299) before = $0
    if (position == 301) after = $0
}
file == 1 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

# Output net of flop 299
file == 2 {
    if (name == before && match($0, /\.QN\([^)]*\)/)) net = substr($0, RSTART + 4, RLENGTH - 5)
    next
}

# Flop 301 takes it as its scan input
name == after && net != "" && sub(/\.SI\([^)]*\)/, ".SI(" net ")") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

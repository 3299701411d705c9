# ----------------------------------------------------------------------
# crossed_chains.netlist.awk    chains 0 and 3 swap their 101st links
# ----------------------------------------------------------------------

# expect: scan_out[0] follows scan_in[3] after 633 shifts

FNR == 1 { file++ }

file == 1 && /^chain / { chain = $2; position = 0; next }
file == 1 && ++position == 101 {
    if (chain == 0) first = $0
    if (chain == 3) second = $0
}
file == 1 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

# Scan inputs of both flops
file == 2 {
    if ((name == first || name == second) && match($0, /\.SI\([^)]*\)/)) input[name] = substr($0, RSTART + 4, RLENGTH - 5)
    next
}

name == first && (first in input) && (second in input) && sub(/\.SI\([^)]*\)/, ".SI(" input[second] ")") { edits++ }
name == second && (first in input) && (second in input) && sub(/\.SI\([^)]*\)/, ".SI(" input[first] ")") { edits++ }
{ print }

END { if (edits != 2) exit 1 }

# ----------------------------------------------------------------------
# cut_link.netlist.awk    the 200th flop of chain 1 shifts in zeros
# ----------------------------------------------------------------------

# expect: scan_out[1] follows no scan input

FNR == 1 { file++ }

file == 1 && /^chain / { chain = $2; position = 0; next }
file == 1 && chain == 1 && ++position == 200 { cut = $0 }
file <= 2 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

name == cut && sub(/\.SI\([^)]*\)/, ".SI(1'b0)") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

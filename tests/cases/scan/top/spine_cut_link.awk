# ----------------------------------------------------------------------
# spine_cut_link.awk    the 100th flop of spine chain 34 shifts in zeros
# ----------------------------------------------------------------------

# expect: scan_out[34] follows no scan input

FNR == 1 { file++ }

# The top's chain file escapes brackets, as its netlist does
file == 1 && /^chain / { chain = $2; position = 0; next }
file == 1 && chain == 34 && ++position == 100 { cut = $0; gsub(/\\/, "", cut) }
file <= 2 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

name == cut && sub(/\.SI\([^)]*\)/, ".SI(1'b0)") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

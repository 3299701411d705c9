# ----------------------------------------------------------------------
# top_spare_flop_cut.netlist.awk    first listed spine spare flop shifts in zeros
# ----------------------------------------------------------------------

# expect: follows no scan input

FNR == 1 { file++ }

file == 1 && /^spare_/ && !cut { cut = $0 }
file <= 2 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

name == cut && sub(/\.SI\([^)]*\)/, ".SI(1'b0)") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

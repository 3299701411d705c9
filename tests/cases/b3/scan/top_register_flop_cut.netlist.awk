# ----------------------------------------------------------------------
# top_register_flop_cut.netlist.awk    register block's spare flop shifts in zeros
# ----------------------------------------------------------------------

# expect: follows no scan input

# The first spare flop of the register block (s06) in the chain file,
# which B3 takes for ERROR[4]
FNR == 1 { file++ }

file == 1 && /^spare_s06_flop_/ && !cut { cut = $0 }
file <= 2 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

name == cut && sub(/\.SI\([^)]*\)/, ".SI(1'b0)") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

# ----------------------------------------------------------------------
# ring_flop_cut.netlist.awk    new ring flop shifts in zeros
# ----------------------------------------------------------------------

# expect: scan_out[37] follows no scan input

FNR == 1 { file++ }
file <= 2 { next }

/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ { name = $2; gsub(/\\/, "", name) }

name ~ /^u_ring_stop\.error_copy\[3\]/ && sub(/\.SI\([^)]*\)/, ".SI(1'b0)") { edits++ }
{ print }

END { if (edits != 1) exit 1 }

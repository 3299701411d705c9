# ----------------------------------------------------------------------
# broken_netlist.netlist.awk    the netlist loses its endmodule
# ----------------------------------------------------------------------

# expect: no result from the simulator

FNR == 1 { file++ }
file <= 2 { next }

/^endmodule/ { edits++; next }
{ print }

END { if (edits != 1) exit 1 }

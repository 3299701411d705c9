# ----------------------------------------------------------------------
# empty_netlist.netlist.awk    the netlist is written empty
# ----------------------------------------------------------------------

# expect: dpc_tile.v is missing or empty

{ next }

# ----------------------------------------------------------------------
# unmatched_constraint.sdc    names a port that the tile lacks
# ----------------------------------------------------------------------

source constraints/dpc_tile.func.sdc

set_input_delay -clock clk -max 300 [get_ports beat_datum*]

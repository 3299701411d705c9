# ----------------------------------------------------------------------
# setup.tcl    settings of the C0 cluster top by stage
# ----------------------------------------------------------------------

# C0 takes the A0 top's settings and changes those below.
source flow/dpc/setup.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The top's outline follows from the tile's and the spine strip's, both
# A0's, and the floorplan fails on any other.
set kept_die          {446.742 206.820}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Data nets are repaired to 84 ps, 7% below the 90 ps limit, as in the
# C0 tile. The repeater length already keeps the long spine nets under
# 90 ps.
set repair_slew_margin 7

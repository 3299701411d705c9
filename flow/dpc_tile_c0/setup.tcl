# ----------------------------------------------------------------------
# setup.tcl    settings of the C0 tile by stage
# ----------------------------------------------------------------------

# C0 takes the A0 tile's settings and changes those below.
source flow/dpc_tile/setup.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The grade keeps A0's outline. Its netlist holds 3,367.3 um2 of cells
# with the scan twins against A0's 3,356.5, so the tile's sizing at 56%
# would widen the core by two sites. Any utilization from 56.10% to
# 56.18% gives A0's core of 107.622 x 89.910 um, and the floorplan
# fails on any other outline.
set core_utilization  0.5614
set kept_die          {109.782 92.070}

# Depth of the band along the pin edge where the tile routes no M6. The
# pins reach 0.498 um in from the edge.
set pin_band          0.6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Data nets are repaired to 84 ps, 7% below the 90 ps limit, the same
# target as A0's 30% below 120 ps. A0's 30% would repair to 63 ps, and
# at placement it added 2,626 buffers where A0 added 1,478.
set repair_slew_margin 7

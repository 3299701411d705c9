# ----------------------------------------------------------------------
# floorplan.tcl    C0 tile floorplan on A0's outline
# ----------------------------------------------------------------------

source flow/common/grid_c0.tcl
source flow/dpc_tile/floorplan.tcl

# Outline of A0
set die [$block getDieArea]
set die_size [list [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]]
if {$die_size ne $kept_die} {
    fail "floorplan: die $die_size um, not A0's $kept_die"
}

# ----------------------------------------------------------------------
# M6 along the pin edge
# ----------------------------------------------------------------------

# The top reaches the tile's M5 pins through the M6 tracks just inside
# the pin edge, which the tile's own wires must leave free. Where they
# left a notch of one free track in the abstract's M6 obstruction, the
# top's router put the access vias of two neighbouring beat_row pins on
# that track in every tile, and no pass cleared the 8 spacing faults. M6
# is therefore closed to the tile's router along the pin band, which
# holds none of its M6 supply straps.
odb::dbObstruction_create $block [[$block getTech] findLayer M6] \
    [$die xMin] [expr {[$die yMax] - round($pin_band * $micron)}] [$die xMax] [$die yMax]

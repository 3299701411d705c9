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

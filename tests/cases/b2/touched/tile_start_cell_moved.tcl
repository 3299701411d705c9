# ----------------------------------------------------------------------
# tile_start_cell_moved.tcl    one gate of the start moved by one site
# ----------------------------------------------------------------------

set expected_miss spares_only

set step [[[lindex [$block getRows] 0] getSite] getWidth]
set moved NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set moved $inst
    break
}
if {$moved eq "NULL"} {
    error "no standard cell of the start"
}
# A fixed or firm instance keeps its origin, so the cell is released for
# the move and then held again
set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $step}] $y
$moved setPlacementStatus $status
puts "case: [$moved getName] moved from ($x $y) by one site"

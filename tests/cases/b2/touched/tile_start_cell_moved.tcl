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
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $step}] $y
puts "case: [$moved getName] moved from ($x $y) by one site"

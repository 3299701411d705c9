# ----------------------------------------------------------------------
# overlapping_macro.tcl    moves the scale memory onto a B memory
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set scale  [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x32" ? $inst : [continue]}
}] 0]
set target [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}
}] 0]
$scale setPlacementStatus PLACED
$scale setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
$scale setPlacementStatus FIRM

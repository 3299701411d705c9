# ----------------------------------------------------------------------
# top_keep_out.tcl    spine cell moved against a tile edge
# ----------------------------------------------------------------------

set expected_miss keep-out

set tile [$block findInst u_tile_2]
set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}] 0]
$cell setLocation [expr {[[$tile getBBox] xMin] + 10 * $dbu}] [[$tile getBBox] yMax]

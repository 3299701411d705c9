# ----------------------------------------------------------------------
# tile_keep_out.tcl    tile cell moved against a memory
# ----------------------------------------------------------------------

set expected_miss keep-out

set memory [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set cell   [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}] 0]
set box    [$memory getBBox]
$cell setLocation [expr {[$box xMax] + $dbu / 2}] [$box yMin]

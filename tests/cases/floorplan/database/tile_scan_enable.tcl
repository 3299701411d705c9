# ----------------------------------------------------------------------
# tile_scan_enable.tcl    tile scan flop enabled from a loose net
# ----------------------------------------------------------------------

set expected_miss scan-enable

set flops [lmap inst [$block getInsts] {expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? $inst : [continue]}}]
set enable [[lindex $flops 0] findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block case_loose_enable]

# ----------------------------------------------------------------------
# tile_chains.tcl    tile chain cut at one flop
# ----------------------------------------------------------------------

set expected_miss chains

set flops [lmap inst [$block getInsts] {expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? $inst : [continue]}}]
set flop  [lindex $flops [expr {[llength $flops] / 2}]]
set input [$flop findITerm SI]
$input disconnect
$input connect [odb::dbNet_create $block case_cut_chain]

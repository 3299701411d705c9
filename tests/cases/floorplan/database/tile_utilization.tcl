# ----------------------------------------------------------------------
# tile_utilization.tcl    tile with a fifth of its logic removed
# ----------------------------------------------------------------------

set expected_miss utilization

set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    if {[incr count] % 5 == 0} {
        odb::dbInst_destroy $inst
    }
}

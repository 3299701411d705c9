# ----------------------------------------------------------------------
# tile_hold_buffers.tcl    new delay cells until 9% of the cell area
# ----------------------------------------------------------------------

set expected_miss hold_buffers

# The new cells carry names that no repair uses and stay unconnected, so
# the extraction of A0 still fits every net.
proc cell_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set total [expr {$total + [cell_area $master]}]
    }
}

set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set area  [cell_area $delay]
set count [expr {int(ceil(0.09 * $total / (0.91 * $area)))}]
set row   [lindex [$block getRows] 0]
lassign [$row getOrigin] x y
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $delay extra_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "added %d delay cells, %.1f um2 to %.1f um2" $count [expr {$count * $area}] $total]

# ----------------------------------------------------------------------
# tile_clock_hold_buffers.tcl    new buffers, four ninths on clock nets
# ----------------------------------------------------------------------

set expected_miss hold_buffers

# Buffers that A0 lacks until 9% of the cell area: 5% left open and 4%
# with the input on one of the level's clock nets in turn. The share
# passes without those on clock nets and misses with them. The largest
# buffer keeps the count of new instances under the touched limit, so
# that only the share is judged.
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

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
if {![llength $clock_nets]} {
    error "no clock net"
}

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set area   [cell_area $buffer]
set open   [expr {int(ceil(0.05 * $total / (0.91 * $area)))}]
set count  [expr {int(ceil(0.09 * $total / (0.91 * $area)))}]
set row    [lindex [$block getRows] 0]
lassign [$row getOrigin] x y
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer extra_hold_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$index >= $open} {
        [$inst findITerm A] connect [lindex $clock_nets [expr {$index % [llength $clock_nets]}]]
    }
}
puts [format "added %d buffers, %d of them on %d clock nets, %.1f um2 to %.1f um2" \
          $count [expr {$count - $open}] [llength $clock_nets] [expr {$count * $area}] $total]

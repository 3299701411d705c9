# ----------------------------------------------------------------------
# top_far_flop_enable.tcl    far spare flop on a distant enable leaf
# ----------------------------------------------------------------------

set expected_miss scan_enable

set flop [$block findInst spare_s13_flop_1]
if {$flop eq "NULL"} {
    error "no spare_s13_flop_1"
}
set own [[$flop findITerm SE] getNet]
lassign [$flop getLocation] x y

# The scan enable of the farthest start flop, which is neither the
# neighbour's nor the nearest flop's
set farthest ""
set farthest_distance -1
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > $farthest_distance && [[$inst findITerm SE] getNet] ne $own} {
        set farthest_distance $distance
        set farthest $inst
    }
}
set net [[$farthest findITerm SE] getNet]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "case: [$flop getName] SE moved onto [$net getName] of [$farthest getName]"

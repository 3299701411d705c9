# ----------------------------------------------------------------------
# tile_link_to_logic.tcl    a scan-link repeater wired to a logic input
# ----------------------------------------------------------------------

set expected_miss links

# The first link repeater also drives the first input of the nearest
# gate of the start
set link NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_t\d+_link_1$} [$inst getName]] && $link eq "NULL"} { set link $inst }
}
if {$link eq "NULL"} {
    error "no link repeater in the tile"
}
lassign [$link getLocation] x y
set gate NULL
set nearest Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![regexp {^(NAND|NOR|AND|OR)} [$master getName]]} continue
    lassign [$inst getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $nearest} {
        set gate    $inst
        set nearest $distance
    }
}
if {$gate eq "NULL"} {
    error "no logic gate beside [$link getName]"
}
set input [$gate findITerm A]
if {$input eq "NULL"} {
    set input [$gate findITerm A1]
}
$input disconnect
$input connect [[$link findITerm Y] getNet]
puts "case: [$link getName] Y also drives [$gate getName] [[$input getMTerm] getName]"

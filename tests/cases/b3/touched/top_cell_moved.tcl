# ----------------------------------------------------------------------
# top_cell_moved.tcl    a start cell moved east by one site
# ----------------------------------------------------------------------

set expected_miss cells

# The first standard cell of the start by name, no spare, fill or tap.
# Its wires stay where they were.
set cell NULL
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[string match spare_* $name] || [$master isBlock] || [$master getType] ne "CORE"} continue
    set cell $inst
    break
}
if {$cell eq "NULL"} {
    error "no standard cell in the top"
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$cell getLocation] x y
$cell setLocation [expr {$x + $site}] $y
puts "case: [$cell getName] moved from ($x, $y) by $site database units"

# ----------------------------------------------------------------------
# tile_touched.tcl    5% of the cells resized or moved by one site
# ----------------------------------------------------------------------

set expected_miss touched

# Cells as the check counts them
set counted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend counted $inst
    }
}
set goal [expr {int(ceil(0.05 * [llength $counted]))}]

# Every tenth cell: its LVT twin where it has one, else moved one site
# to the right
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set resized 0
set moved   0
set index   0
foreach inst $counted {
    if {$resized + $moved >= $goal} break
    if {[incr index] % 10} continue
    set master [$inst getMaster]
    set twin NULL
    if {[regexp {^(.*_ASAP7_75t_)R$} [$master getName] -> stem]} {
        set twin [[ord::get_db] findMaster ${stem}L]
    }
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr resized
    } elseif {![$master isBlock]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
        incr moved
    }
}
if {$resized + $moved < $goal} {
    error "only [expr {$resized + $moved}] of $goal cells changed"
}
puts "resized $resized and moved $moved of [llength $counted] cells"

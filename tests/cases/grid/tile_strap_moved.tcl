# ----------------------------------------------------------------------
# tile_strap_moved.tcl    one VDD strap shifted by 0.5 um
# ----------------------------------------------------------------------

set expected_miss supply_wiring

# The first straight VDD strap on the highest layer that carries one
set strap {}
set height -1
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $height} {
            set strap  $box
            set owner  $swire
            set height [$layer getRoutingLevel]
        }
    }
}
if {$strap eq ""} {
    error "no VDD strap"
}

# Moved across its own direction by half a micron
set step [expr {$dbu / 2}]
lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
if {$x1 - $x0 > $y1 - $y0} {
    incr y0 $step
    incr y1 $step
} else {
    incr x0 $step
    incr x1 $step
}
set layer [$strap getTechLayer]
odb::dbSBox_create $owner $layer $x0 $y0 $x1 $y1 STRIPE
odb::dbSBox_destroy $strap
puts "moved the VDD strap on [$layer getName] to $x0 $y0 $x1 $y1"

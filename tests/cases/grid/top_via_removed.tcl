# ----------------------------------------------------------------------
# top_via_removed.tcl    one VSS via of the grid removed
# ----------------------------------------------------------------------

set expected_miss supply_wiring

set removed {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set removed "[$via getName] at [$box xMin] [$box yMin]"
            odb::dbSBox_destroy $box
            break
        }
    }
    if {$removed ne ""} break
}
if {$removed eq ""} {
    error "no VSS via"
}
puts "removed $removed"

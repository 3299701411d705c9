# ----------------------------------------------------------------------
# top_via_removed.tcl    one VDD via below M8 removed
# ----------------------------------------------------------------------

set expected_miss supply_wiring

# The first V7 via, the highest that the comparison holds
set removed {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M7"} continue
        set removed "[$via getName] at [$box xMin] [$box yMin]"
        odb::dbSBox_destroy $box
        break
    }
    if {$removed ne ""} break
}
if {$removed eq ""} {
    error "no VDD via on M7"
}
puts "case: removed $removed"

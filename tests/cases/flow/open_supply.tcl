# ----------------------------------------------------------------------
# open_supply.tcl    removes the VDD vias between M5 and M6
# ----------------------------------------------------------------------

set vdd [[ord::get_db_block] findNet VDD]
set removed 0
foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "removed $removed vias"

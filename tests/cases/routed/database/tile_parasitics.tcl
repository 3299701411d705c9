# ----------------------------------------------------------------------
# tile_parasitics.tcl    routing of twenty signal nets removed
# ----------------------------------------------------------------------

set expected_miss parasitics

# The check must extract this copy, not read the level's extraction
set case_parasitics extract

set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getITermCount] < 2} continue
    odb::dbWire_destroy [$net getWire]
    if {[incr removed] == 20} break
}
puts "removed the wires of $removed nets"

# ----------------------------------------------------------------------
# tile_loop.tcl    carry-save registers of the loop renamed
# ----------------------------------------------------------------------

set expected_miss loop

# Renamed cells are strangers to the level's extraction, so this copy
# is extracted afresh
set case_parasitics extract

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regsub {u_accumulator\.(sum|carry_high)(\\?\[)} $name {u_accumulator.word_\1\2} renamed]} {
        $inst rename $renamed
        incr count
    }
}
if {!$count} {
    error "no register of the accumulator loop"
}
puts "renamed $count registers"

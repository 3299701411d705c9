# ----------------------------------------------------------------------
# tile_input_floating.tcl    a spare NOR2 input taken off its tie
# ----------------------------------------------------------------------

set expected_miss ties

set spare NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z]00_nor2_1$} [$inst getName]]} { set spare $inst }
}
if {$spare eq "NULL"} {
    error "no spare NOR2 in the first cluster"
}
set input [$spare findITerm B]
if {[$input getNet] eq "NULL"} {
    error "[$spare getName] B is open already"
}
$input disconnect
puts "case: [$spare getName] B left floating"

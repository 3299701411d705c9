# ----------------------------------------------------------------------
# top_input_floating.tcl    an unused spine NOR2 input taken off its tie
# ----------------------------------------------------------------------

set expected_miss ties

# Spares that the list of changes takes are left alone
set taken {}
set file [open $env(CHECK_CHANGES)]
while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
    if {[lindex $fields 0] eq "spare"} {
        lappend taken [lindex $fields 1]
    }
}
close $file

set spare NULL
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {[regexp {^spare_s\d\d_nor2_\d+$} $name] && $name ni $taken} {
        set spare [$block findInst $name]
        break
    }
}
if {$spare eq "NULL"} {
    error "no unused spare NOR2 in the spine"
}
set input [$spare findITerm B]
if {[$input getNet] eq "NULL"} {
    error "[$spare getName] B is open already"
}
$input disconnect
puts "case: [$spare getName] B left floating"

# ----------------------------------------------------------------------
# top_unlisted_pin_moved.tcl    a start cell's input moved to its neighbour pin's net
# ----------------------------------------------------------------------

set expected_miss pins

# Instances that the list of changes names are left alone
set listed {}
set file [open $env(CHECK_CHANGES)]
while {[gets $file line] >= 0} {
    set fields [regexp -inline -all {\S+} [regsub {#.*$} $line {}]]
    if {[lindex $fields 0] in {spare connect}} {
        lappend listed [lindex $fields 1]
    }
}
close $file

# The first NAND2 of the start, by name, whose two inputs are on two
# different nets: input A joins the net of input B
set gate NULL
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    if {[string match spare_* $name] || $name in $listed || ![string match NAND2* [[$inst getMaster] getName]]} continue
    set a [[$inst findITerm A] getNet]
    set b [[$inst findITerm B] getNet]
    if {$a ne "NULL" && $b ne "NULL" && $a ne $b} {
        set gate $inst
        break
    }
}
if {$gate eq "NULL"} {
    error "no NAND2 of the start with two input nets"
}
set input [$gate findITerm A]
set old   [$input getNet]
set net   [[$gate findITerm B] getNet]
$input disconnect
$input connect $net
puts "case: [$gate getName] A moved from [$old getName] to [$net getName]"

# ----------------------------------------------------------------------
# run.tcl    the ECO's search for newer macro obstructions, on a case
# ----------------------------------------------------------------------

# Reads the case's top with the older abstract, then takes newer.lef as
# the level's abstract: exactly one obstruction is new, grown on every
# side by the 72 nm that M6 asks from a shape 0.8 um wide less its
# 32 nm minimum, and near_net alone comes within that spacing. Then
# unread.lef must stop the search. Prints "abstract case: ok" only when
# all of this holds.

source flow/lib/flow.tcl
source eco/abstract.tcl

set case tests/cases/b0/abstract
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library $case/older.lef
read_def $case/top.def

proc expect {what got wanted} {
    if {$got ne $wanted} {
        puts "abstract case: $what is {$got}, expected {$wanted}"
        exit 1
    }
}

set ::env(FLOW_LEF) $case/newer.lef
set grown [newer_obstructions]
expect "new obstructions" [llength $grown] 1
lassign [lindex $grown 0] layer spacing x1 y1 x2 y2 gx1 gy1 gx2 gy2
expect "layer" [$layer getName] M6
expect "spacing" $spacing 72
expect "obstruction" [list $x1 $y1 $x2 $y2] {3000 7000 5000 7800}
expect "grown obstruction" [list $gx1 $gy1 $gx2 $gy2] {2960 6960 5040 7840}
expect "nets near it" [dict keys [nets_near $grown]] near_net

set ::env(FLOW_LEF) $case/unread.lef
if {![catch {newer_obstructions} message]} {
    puts "abstract case: unread.lef was read without a failure"
    exit 1
}
expect "failure" [string match "*obstruction line not read*POLYGON*" $message] 1
puts "abstract case: ok"

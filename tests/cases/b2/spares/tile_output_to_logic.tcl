# ----------------------------------------------------------------------
# tile_output_to_logic.tcl    a spare NAND2 output wired to a logic input
# ----------------------------------------------------------------------

set expected_miss outputs

# The first cluster's NAND2 takes over the first input of the nearest
# gate of the start
set spare NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z]00_nand2_1$} [$inst getName]]} { set spare $inst }
}
if {$spare eq "NULL"} {
    error "no spare NAND2 in the first cluster"
}
lassign [$spare getLocation] x y
set gate NULL
set nearest Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master isSequential]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![regexp {^(NAND|NOR|AND|OR)} [$master getName]]} continue
    lassign [$inst getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $nearest} {
        set gate    $inst
        set nearest $distance
    }
}
if {$gate eq "NULL"} {
    error "no logic gate beside [$spare getName]"
}
set output [$spare findITerm Y]
set net [$output getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create $block spare_case_output]
    $output connect $net
}
set input [$gate findITerm A]
if {$input eq "NULL"} {
    set input [$gate findITerm A1]
}
$input disconnect
$input connect $net
puts "case: [$spare getName] Y drives [$gate getName] [[$input getMTerm] getName]"

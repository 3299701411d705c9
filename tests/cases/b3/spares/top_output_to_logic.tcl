# ----------------------------------------------------------------------
# top_output_to_logic.tcl    an unused spine NAND2 output wired to logic
# ----------------------------------------------------------------------

set expected_miss outputs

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
    if {[regexp {^spare_s\d\d_nand2_\d+$} $name] && $name ni $taken} {
        set spare [$block findInst $name]
        break
    }
}
if {$spare eq "NULL"} {
    error "no unused spare NAND2 in the spine"
}

# It takes over the first input of the nearest gate of the start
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

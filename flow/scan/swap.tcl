# ----------------------------------------------------------------------
# swap.tcl    replaces every DFFHQN by its scan twin SDFH
# ----------------------------------------------------------------------

# The twin keeps the size and threshold of the flop (DFFHQNx2_ASAP7_75t_L
# becomes SDFHx2_ASAP7_75t_L). Its scan enable goes to scan_en at once,
# and its scan input stays open until the chains are stitched. Flops whose
# names match a pattern of the level's scan_exclude stay as they are.

set block    [ord::get_db_block]
set database [ord::get_db]
set enable   [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} continue
    set twin [$database findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        fail "no scan twin for [$master getName]"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

puts "scan: $swapped flops swapped for their scan twins"

# ----------------------------------------------------------------------
# stitch.tcl    links the scan flops into chains by location
# ----------------------------------------------------------------------

# The flops are cut into as many vertical strips of equal count as there
# are scan_in ports. Each chain runs down the west half of its strip and
# back up the east half, in bands of a few rows that alternate direction,
# so that it starts and ends near the pins on the spine edge. SDFH has
# only QN, so every link inverts; the chain file records the order and
# the number of inversions for the shift simulation.

set block      [ord::get_db_block]
set database   [ord::get_db]
set band       [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chain_file $flow_dir/scan_chains.txt

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    lappend flops [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

set scan_in  [lsort -dictionary [lmap term [$block getBTerms] {
    expr {[string match {scan_in*} [$term getName]] ? [$term getName] : [continue]}
}]]
set chains   [llength $scan_in]
if {$chains == 0 || [llength $flops] < $chains} {
    fail "scan: [llength $flops] flops and $chains chains"
}

# Boustrophedon order within one half strip, in bands of rows
proc band_order {flops band downward} {
    set ordered {}
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Strips of equal count, each cut in a west and an east half
set by_x   [lsort -real -index 1 $flops]
set total  [llength $by_x]
set file   [open $chain_file w]
puts $file "# chain, scan_in, scan_out, flops, inversions; then the flops from scan_in on,"
puts $file "# named as in the netlist without the escape"

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [band_order [lrange $strip $half end] $band 0]]

    set in_name  [lindex $scan_in $chain]
    set out_name [string map {scan_in scan_out} $in_name]
    set previous [[$block findBTerm $in_name] getNet]

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The chain's last QN drives scan_out through a buffer, in place of the
    # constant that the RTL ties there
    set out_net [[$block findBTerm $out_name] getNet]
    if {[llength [$out_net getBTerms]] != 1} {
        fail "scan: $out_name shares its net with other ports"
    }
    foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} {
            fail "scan: $out_name also feeds [[$term getInst] getName]"
        }
        set tie [$term getInst]
        $term disconnect
        odb::dbInst_destroy $tie
    }
    # The buffer's name holds no brackets, which the parasitics files
    # escape differently from the netlist
    set buffer [odb::dbInst_create $block [$database findMaster $scan_out_buffer] scan_out_${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - 4 * $band}]
    $buffer setPlacementStatus PLACED

    puts $file "chain $chain $in_name $out_name [llength $order] [llength $order]"
    foreach flop $order {
        puts $file [string map {\\ {}} [[lindex $flop 0] getName]]
    }
    puts "scan: chain $chain from $in_name to $out_name, [llength $order] flops"
}
close $file

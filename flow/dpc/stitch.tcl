# ----------------------------------------------------------------------
# stitch.tcl    spine scan chains along the strip, by clock domain
# ----------------------------------------------------------------------

# The tiles' chains reach their ports through the RTL and are left as
# they are. The spine's scan flops on clk form the core chains and those
# on ring_clk the ring chain, the last scan_in port. Each chain runs from
# its scan_in pin on the west end of the strip to its scan_out pin on the
# east end. SDFH has only QN, so every link inverts; the chain file
# records the order for the shift simulation.

set block      [ord::get_db_block]
set database   [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chain_file $flow_dir/scan_chains.txt

# ----------------------------------------------------------------------
# Free chain ports
# ----------------------------------------------------------------------

# A spine chain's scan_in drives nothing yet; a tile chain's drives its
# tile.
set free_inputs {}
foreach term [$block getBTerms] {
    if {![string match {scan_in*} [$term getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        lappend free_inputs [$term getName]
    }
}
set free_inputs [lsort -dictionary $free_inputs]
if {[llength $free_inputs] < 2} {
    fail "scan: [llength $free_inputs] free scan_in ports, need core and ring chains"
}
set ring_inputs [lrange $free_inputs end end]
set core_inputs [lrange $free_inputs 0 end-1]

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and
# clock gates
proc clock_port {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        fail "scan: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    dict lappend domains $clock [list $inst [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# A domain's flops are cut into bands of equal count by height, one band
# a chain. Each chain runs east in windows a few rows wide, sweeping up
# and down the band alternately so that no link doubles back.
proc band_order {flops window} {
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 1] / $window)}] $flop
    }
    set ordered {}
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend ordered {*}$column
        set upward [expr {!$upward}]
    }
    return $ordered
}

set window [expr {8 * $row_height}]
set orders {}
foreach {clock inputs} [list clk $core_inputs ring_clk $ring_inputs] {
    set flops [lsort -real -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    set chains [llength $inputs]
    if {$total < $chains} {
        fail "scan: $total flops on $clock for $chains chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        lappend orders [lindex $inputs $chain] [band_order [lrange $flops $first $last] $window]
    }
}

# ----------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------

set file [open $chain_file w]
puts $file "# chain, scan_in, scan_out, flops, inversions; then the flops from scan_in on"

foreach {in_name order} $orders {
    regexp {\[(\d+)\]} $in_name -> chain
    set out_name "scan_out\[$chain\]"
    set previous [[$block findBTerm $in_name] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm $in_name] connect $previous
    }

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The chain's last QN takes the place of the constant that the RTL
    # ties to scan_out, through the port buffer where synthesis put one
    set out_net [[$block findBTerm $out_name] getNet]
    set driver  NULL
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL"} {
        fail "scan: $out_name has no driver"
    }
    set cell [[$driver getMaster] getName]
    if {[string match BUF* $cell]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $previous
    } elseif {[string match TIE* $cell]} {
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal]} {
                $term disconnect
            }
        }
        set buffer [odb::dbInst_create $block [$database findMaster $scan_out_buffer] scan_out_${chain}_buffer]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set pin [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
        $buffer setLocation [expr {[$pin xMin] - 8 * $row_height}] [$pin yMin]
        $buffer setPlacementStatus PLACED
    } else {
        fail "scan: $out_name is driven by $cell, not a tie"
    }

    puts $file "chain $chain $in_name $out_name [llength $order] [llength $order]"
    foreach flop $order {
        puts $file [[lindex $flop 0] getName]
    }
    puts "scan: chain $chain from $in_name to $out_name, [llength $order] flops"
}
close $file

# Ties with nothing left to drive
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

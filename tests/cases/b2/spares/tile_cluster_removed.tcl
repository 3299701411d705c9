# ----------------------------------------------------------------------
# tile_cluster_removed.tcl    the cluster that cells rely on most, removed
# ----------------------------------------------------------------------

set expected_miss reach

# The cluster whose spares are the only ones of their kind in reach of
# the most standard cells. Both flop kinds count as one, as in the check.
set reach 25.0
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc bin {value} {
    expr {int(floor($value / $::reach))}
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^spare_([a-z]\d\d)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
        if {$kind in {tiehi tielo link}} continue
        if {$kind eq "gflop"} {
            set kind flop
        }
        lassign [centre $inst] x y
        lappend bins($kind,[bin $x],[bin $y]) $cluster $x $y
        dict lappend members $cluster $inst
    } elseif {![string match spare_* [$inst getName]]} {
        lappend cells $inst
    }
}
if {![info exists members]} {
    error "no spare cluster"
}

set kinds [lsort -unique [lmap key [array names bins] {lindex [split $key ,] 0}]]
set alone [dict create]
foreach inst $cells {
    lassign [centre $inst] x y
    foreach kind $kinds {
        set near {}
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                set key $kind,[expr {[bin $x] + $i}],[expr {[bin $y] + $j}]
                if {![info exists bins($key)]} continue
                foreach {cluster sx sy} $bins($key) {
                    if {abs($sx - $x) + abs($sy - $y) <= $reach} {
                        dict set near $cluster 1
                    }
                }
            }
        }
        if {[dict size $near] == 1} {
            dict incr alone [lindex [dict keys $near] 0]
        }
    }
}
if {![dict size $alone]} {
    error "every cell keeps a spare of each kind in reach without any single cluster"
}
set removed [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]

# The flop leaves its chain as it was: the scan input after it goes back
# to the flop before it
foreach inst [dict get $members $removed] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set before [$si getNet]
        set after  [[$inst findITerm QN] getNet]
        if {$after ne "NULL"} {
            foreach iterm [$after getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $before
                }
            }
        }
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[string match spare_${removed}_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr count
    }
}
puts "case: cluster $removed removed ($count spares), the only one in reach of a kind for [dict get $alone $removed] cell and kind pairs"

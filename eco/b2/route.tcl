# ----------------------------------------------------------------------
# route.tcl    touched nets routed with every other wire held
# ----------------------------------------------------------------------

# The caller names the nets it touched, the nets among them that only
# gained pins, and the cells whose neighbourhood the router may clear.
# A net that only gained pins keeps its wire, and the router adds the
# branches to the new pins. Every other touched net loses its wire. The
# placed design is written with every other wire as it was.
if {![info exists extended]} {
    set extended [dict create]
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $extended [$net getName]]} {
        odb::dbWire_destroy $wire
    }
}
write_def $flow_dir/spares.placed.def

# The router moves the wires of any net it may route, so every other
# net is held: its wires become special wires, which the router keeps
# and routes around. Only the touched nets are then routed, and their
# wiring goes back into the placed design.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]

# Nets with wire on M1 or M2 over those cells are left free: the router
# keeps their wires but may move them to make way into the cells' pins.
# Their wiring, moved or not, comes from the routed design too.
set bins [dict create]
set bin_size [expr {2 * $micron}]
set near_margin [expr {$micron / 5}]
foreach inst $near_insts {
    set box [$inst getBBox]
    for {set column [expr {([$box xMin] - $near_margin) / $bin_size}]} {$column <= ([$box xMax] + $near_margin) / $bin_size} {incr column} {
        for {set row [expr {([$box yMin] - $near_margin) / $bin_size}]} {$row <= ([$box yMax] + $near_margin) / $bin_size} {incr row} {
            dict lappend bins $column,$row [list [expr {[$box xMin] - $near_margin}] [expr {[$box yMin] - $near_margin}] \
                                                 [expr {[$box xMax] + $near_margin}] [expr {[$box yMax] + $near_margin}]]
        }
    }
}
proc near_spare {x_min y_min x_max y_max} {
    for {set column [expr {$x_min / $::bin_size}]} {$column <= $x_max / $::bin_size} {incr column} {
        for {set row [expr {$y_min / $::bin_size}]} {$row <= $y_max / $::bin_size} {incr row} {
            if {![dict exists $::bins $column,$row]} continue
            foreach site [dict get $::bins $column,$row] {
                lassign $site left bottom right top
                if {$x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top} {
                    return 1
                }
            }
        }
    }
    return 0
}

set held 0
set free [dict create]
set neighbours {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set near 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$level <= 2 && [near_spare [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set near 1
                break
            }
        }
        if {$near} {
            dict set free [$net getName] $net
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# A held wire that now runs over a spare's pins or obstructions cannot
# stay. The router names it in its report, and it is released and
# routed again with the touched nets, over a few rounds.
puts "spares: [dict size $free] nets near the spares left free"
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set round 1} {$round <= 4} {incr round} {
    global_route -congestion_report_file $flow_reports/spares.congestion.rpt
    detailed_route \
        -output_drc      $flow_reports/spares.drc.rpt \
        -droute_end_iter 64
    set file [open $flow_reports/spares.drc.rpt]
    set report [read $file]
    close $file
    set released 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        dict set touched [$net getName] $net
        lappend neighbours [$net getName]
        incr released
    }
    puts "spares: round $round released $released held nets"
    if {!$released} break
}
puts "spares: $held nets held, [dict size $touched] routed, [llength $neighbours] of them released after routing, [dict size $free] left free"
set file [open $flow_dir/spares.nets w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $flow_dir/spares.free w]
puts $file [join [lsort [dict keys $free]] \n]
close $file
set file [open $flow_reports/spares.neighbours.rpt w]
puts $file [join [lsort $neighbours] \n]
close $file

set antennas [check_antennas -report_file $flow_reports/spares.antenna.rpt]
check_route_report $flow_reports/spares.drc.rpt
if {$antennas > 0} {
    fail "$antennas antenna violations, see $flow_reports/spares.antenna.rpt"
}
write_def $flow_dir/spares.routed.def

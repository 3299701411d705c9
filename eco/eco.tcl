# ----------------------------------------------------------------------
# eco.tcl    B0 hold and slew repair on a routed A0 level
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl
source eco/$flow_block.tcl
source eco/abstract.tcl

# The routed A0 database, timed with the B0 constraints and with the
# parasitics that A0's sign-off run extracted from the same layout
open_corners SS FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
}
set_dont_use $repair_dont_use

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------

# Hold endpoints under the B0 uncertainty and pins over the B0 transition
# limit, with the worst hold slack at each corner
proc violations {label} {
    set hold {}
    foreach corner {SS FF} {
        lappend hold [format "%s hold WNS %.1f ps" $corner [sta::worst_slack -min -scene $corner]]
    }
    set slew_limit [expr {[sta::max_slew_check_limit]}]
    set worst_slew [expr {$slew_limit - [sta::max_slew_check_slack]}]
    set summary [format "%s: %s; %d hold endpoints under 0; worst transition %.1f ps, %d pins over %.0f ps" \
        $label [join $hold {, }] [sta::endpoint_violation_count min] $worst_slew [sta::max_slew_violation_count] $slew_limit]
    puts $summary
    set file [open $::flow_reports/eco.rpt a]
    puts $file $summary
    close $file
}
file delete $flow_reports/eco.rpt
report_timing_summary eco.before
violations eco.before
report_check_types -max_slew -violators -digits 1 > $flow_reports/eco.before.slew.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $flow_reports/eco.before.hold.rpt

# Every instance of A0 with its master and placement status, to tell
# added, resized and moved cells apart afterwards
set start_master [dict create]
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The fill comes out so that new cells find room beside the endpoints.
# Slew first, with the level's margin below the B0 limit, then hold with
# a margin for the estimates of the new wires, keeping the setup slack.
remove_fillers
global_route -start_incremental

# Cells added or resized since the masters of a snapshot, into a list
# that names each fix's class
proc masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc record_fixes {class before} {
    set file [open $::flow_reports/eco.$class.txt w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            puts $file "added   $name $master"
        } elseif {[dict get $before $name] ne $master} {
            puts $file "resized $name [dict get $before $name] $master"
        } else {
            continue
        }
        incr count
    }
    close $file
    puts "eco.$class: $count cells added or resized"
}

# The ports' nets keep A0's cells and wires. The level above routes into
# the pins inside this level's outline, by A0's abstract, so a buffer on
# a port's net would bring new wires where the level above has its own.
# Hold repair then buffers behind the port's buffer, near the endpoints.
set port_nets {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend port_nets [get_nets [$net getName]]
}
set_dont_touch $port_nets
puts "eco.ports: [llength $port_nets] port nets held"

set before_slew [masters]
repair_electrical
record_fixes slew $before_slew
set before_hold [masters]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
record_fixes hold $before_hold

# Only new and resized cells are legalized. Every other cell is locked for
# the placer, then takes back its status.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_master $name] && [dict get $start_master $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose

# Nets of every changed cell lose their wires and are routed again
set rerouted [dict create]
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}

# ----------------------------------------------------------------------
# Abstracts newer than the database
# ----------------------------------------------------------------------

# The database holds the abstracts that A0 was routed against, and the
# level is judged against the abstracts named in FLOW_LEF, which differ
# where a macro's own ECO rerouted its wires (the B0 tile under the top).
# Each routing obstruction of such an abstract that the database's
# master lacks goes into the block, over every instance of the master,
# as an obstruction for this routing. It is grown by the spacing that
# the layer asks from a shape of its width, less the layer's minimum
# spacing, since the router keeps the minimum spacing from it. Every net
# with a wire or via on that layer closer than that spacing to the
# obstruction is routed again. The obstructions are taken out before the
# database is written.

set newer_obstructions {}
set grown [newer_obstructions]
if {[llength $grown]} {
    set near [nets_near $grown]
    dict for {name net} $near {
        if {[$net getSigType] eq "CLOCK"} {
            fail "clock net $name comes within a spacing of a newer macro obstruction"
        }
        puts "eco.abstract: net $name routed again, near a newer macro obstruction"
        dict set rerouted $name $net
    }
    foreach item $grown {
        lassign $item layer spacing x1 y1 x2 y2 gx1 gy1 gx2 gy2
        lappend newer_obstructions [odb::dbObstruction_create $block $layer $gx1 $gy1 $gx2 $gy2]
    }
    puts [format "eco.abstract: %d obstructions placed, %d nets near them" [llength $grown] [dict size $near]]
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $flow_reports/eco.congestion.rpt

# Counts of the change against A0
set added   0
set resized 0
set moved   0
foreach inst $changed {
    if {[dict exists $start_master [$inst getName]]} {
        incr resized
    } else {
        incr added
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_place $name] || [lsearch -exact $changed $inst] >= 0} continue
    if {[$inst getLocation] ne [dict get $start_place $name]} {
        incr moved
    }
}
set summary [format "eco.change: %d cells added, %d resized, %d moved, %d nets rerouted, of %d A0 instances" \
    $added $resized $moved [dict size $rerouted] [dict size $start_master]]
puts $summary
set file [open $flow_reports/eco.rpt a]
puts $file $summary
close $file

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -output_drc      $flow_reports/eco.drc.rpt \
    -droute_end_iter 64
set antennas [check_antennas -report_file $flow_reports/eco.antenna.rpt]
foreach obstruction $newer_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

check_constraints
check_macros
check_supply
check_port_buffers
check_filled_rows
check_route_report $flow_reports/eco.drc.rpt
if {$antennas > 0} {
    fail "$antennas antenna violations, see $flow_reports/eco.antenna.rpt"
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage
extract_wires
report_stage
report_hold_buffers
report_timing_summary eco.after
violations eco.after
report_check_types -max_slew -violators -digits 1 > $flow_reports/eco.after.slew.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $flow_reports/eco.after.hold.rpt

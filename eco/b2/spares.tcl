# ----------------------------------------------------------------------
# spares.tcl    spare clusters put into a routed level
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl

# The start is read from its DEF, with the level's own abstracts: the top
# then sees the B2 tile's views in place of the ones its database holds
read_lef -tech $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(FLOW_LEF)] {
    read_lef -library $file
}
read_def $::env(FLOW_INPUT)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Instance names without the escapes of their brackets
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan flops whose name matches any of the patterns and none of the
# exclusions
proc region_flops {patterns {exclusions {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst]} continue
        set name [plain_name $inst]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        foreach pattern $exclusions {
            if {[string match $pattern $name]} {
                set match 0
            }
        }
        if {$match} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        fail "spares: no flop matches $patterns"
    }
    return $found
}

# Mean place of instances, in um
proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] left bottom
        set x [expr {$x + $left}]
        set y [expr {$y + $bottom}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count / $::micron}] [expr {$y / $count / $::micron}]]
}

proc span {insts axis} {
    set values [lmap inst $insts {lindex [$inst getLocation] $axis}]
    return [list [expr {[tcl::mathfunc::min {*}$values] / double($::micron)}] \
                 [expr {[tcl::mathfunc::max {*}$values] / double($::micron)}]]
}

# The root port of a clock net and whether a clock gate lies between,
# traced up through the tree's buffers and gates
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list [$term getName] $gated]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set input [$driver findITerm CLK]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input [$driver findITerm A]
        } else {
            return [list "" $gated]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

# Manhattan distance in um from an instance to a point
proc distance_to {inst x y} {
    lassign [$inst getLocation] left bottom
    return [expr {abs($left / double($::micron) - $x) + abs($bottom / double($::micron) - $y)}]
}

# The scan load that a flop's output drives: the next flop's SI or the
# chain's scan-out buffer
proc scan_load {flop} {
    set loads {}
    foreach term [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$term getInst]
        if {([is_flop $inst] && [[$term getMTerm] getName] eq "SI") \
            || [string match scan_out_*_buffer [$inst getName]]} {
            lappend loads $term
        }
    }
    return $loads
}

# Leaf nets that may clock a spare flop: every load a clock pin of a
# scan flop of the level's own register tree, so never a memory's clock
# net, a tile's clock, a trunk, a clock gate's input or a synchronizer
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set sinks {}
    set other 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {[is_flop [$term getInst]] && [[$term getMTerm] getName] eq "CLK"} {
            lappend sinks [$term getInst]
        } else {
            incr other
        }
    }
    if {$other || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
    lassign [clock_root $net] root gated
    if {$root eq ""} continue
    dict set leaves [$net getName] [list $net $root $gated $sinks]
}
puts "spares: [dict size $leaves] leaf nets may take a spare flop"

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The level's plan names each cluster, the logic it serves, its place
# and its mix as kind and count, a flop's kind as the clock it needs
# (ROOT:gated, ROOT:ungated or ROOT:any)
set spare_masters {
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    inv   INVx1_ASAP7_75t_R
    aoi22 AOI22xp5_ASAP7_75t_R
    oai22 OAI22xp5_ASAP7_75t_R
    xnor2 XNOR2xp5_ASAP7_75t_R
    buf   BUFx4_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
    tiehi TIEHIx1_ASAP7_75t_R
    tielo TIELOx1_ASAP7_75t_R
}

# Inputs of each gate go to the tie that keeps its output quiet
set tie_of {
    nand2 tielo
    nor2  tiehi
    inv   tielo
    aoi22 tielo
    oai22 tiehi
    xnor2 tielo
    buf   tielo
}

set clusters {}
proc cluster {name region x y mix {length 0}} {
    lappend ::clusters [list $name $region $x $y $mix $length]
}
source $::env(SPARE_PLAN)
puts "spares: [llength $clusters] clusters planned"

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

set start_master [dict create]
set start_status [dict create]
set start_place  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_master [$inst getName] [[$inst getMaster] getName]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place  [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers

# ----------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------

set database [ord::get_db]
proc new_cell {name kind} {
    set master [$::database findMaster [dict get $::spare_masters $kind]]
    if {$master eq "NULL"} {
        fail "spares: no master [dict get $::spare_masters $kind]"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        fail "spares: $name exists already"
    }
    return $inst
}

set added   {}
set cluster_place [dict create]
set touched [dict create]
set used_leaves [dict create]
set linked  {}
set far_flops {}
set report  {}
foreach entry $clusters {
    lassign $entry name region x y mix length
    set cells {}

    set ties [dict create]
    foreach kind {tiehi tielo} {
        set tie [new_cell spare_${name}_${kind}_1 $kind]
        set net [odb::dbNet_create $block spare_${name}_${kind}]
        [$tie findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
        dict set ties $kind $net
        dict set touched [$net getName] $net
        lappend cells $tie
    }

    set numbers [dict create]
    set flops   {}
    foreach {kind count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            if {[string match *:* $kind]} {
                lappend flops $kind
                continue
            }
            dict incr numbers $kind
            set number [dict get $numbers $kind]
            set inst [new_cell spare_${name}_${kind}_$number $kind]
            set tie [dict get $ties [dict get $tie_of $kind]]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $tie
                }
            }
            lappend cells $inst
        }
    }

    # Each flop takes a free leaf of its clock and follows a flop of that
    # leaf in its chain. The flop it follows and the link it takes over
    # should lie near the cluster, and the flop's output should drive
    # few gates, since its net takes the new scan link's wire as well:
    # each further gate counts as this many um of distance.
    set spare_load_cost   4.0
    set link_in_distance  6.0
    set link_out_distance 25.0
    set leaf_names {}
    foreach wanted $flops {
        lassign [split $wanted :] want_root want_gating
        set best ""
        set best_distance 1e12
        dict for {leaf_name leaf} $leaves {
            lassign $leaf net root gated sinks
            if {$root ne $want_root || [dict exists $used_leaves $leaf_name]} continue
            if {$want_gating eq "gated" && !$gated} continue
            if {$want_gating eq "ungated" && $gated} continue
            foreach sink $sinks {
                set loads [scan_load $sink]
                if {[llength $loads] != 1} continue
                set next [[lindex $loads 0] getInst]
                set distance [expr {[distance_to $sink $x $y] + [distance_to $next $x $y] \
                    + $spare_load_cost * ([llength [[[$sink findITerm QN] getNet] getITerms]] - 2)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $leaf_name $sink]
                }
            }
        }
        if {$best eq ""} {
            fail "spares: no free $wanted leaf for cluster $name"
        }
        lassign $best leaf_name twin
        lassign [dict get $leaves $leaf_name] leaf_net root gated
        dict set used_leaves $leaf_name $name
        set kind [expr {$gated ? "gflop" : "flop"}]
        dict incr numbers $kind
        set number [dict get $numbers $kind]
        set flop [new_cell spare_${name}_${kind}_$number flop]

        set next   [lindex [scan_load $twin] 0]
        set source [[$twin findITerm QN] getNet]
        set output [odb::dbNet_create $block spare_${name}_${kind}_${number}_scan]
        $next disconnect
        $next connect $output
        [$flop findITerm SI]  connect $source
        [$flop findITerm QN]  connect $output
        [$flop findITerm CLK] connect $leaf_net
        [$flop findITerm SE]  connect [[$twin findITerm SE] getNet]
        [$flop findITerm D]   connect [dict get $ties tielo]
        foreach net [list $source $output $leaf_net [[$twin findITerm SE] getNet]] {
            dict set touched [$net getName] $net
        }
        lappend linked [list $twin spare_${name}_${kind}_$number]
        lappend leaf_names [format "%s (%s%s; after a flop %.1f um away with %d loads)" $leaf_name $root \
            [expr {$gated ? ", gated" : ""}] [distance_to $twin $x $y] [expr {[llength [$source getITerms]] - 2}]]
        lappend cells $flop

        # The flop it follows takes a repeater beside it where the spare
        # stands farther off, since that flop's output is a functional net
        # and should take only a short stub. Where the next flop stands
        # far off too, the spare's own weak output takes a repeater.
        set sides {}
        if {[distance_to $twin $x $y] > $link_in_distance} {
            lappend sides in
        }
        if {[distance_to [$next getInst] $x $y] > $link_out_distance} {
            lappend sides out
        }
        foreach side $sides {
            dict incr numbers link
            set repeater [new_cell spare_${name}_link_[dict get $numbers link] buf]
            set link_net [odb::dbNet_create $block spare_${name}_${kind}_${number}_$side]
            if {$side eq "in"} {
                lappend far_flops $flop
                set term [$flop findITerm SI]
                $term disconnect
                [$repeater findITerm A] connect $source
                [$repeater findITerm Y] connect $link_net
                $term connect $link_net
                $repeater setLocation {*}[$twin getLocation]
                $repeater setPlacementStatus PLACED
                lappend added $repeater
            } else {
                $next disconnect
                [$repeater findITerm A] connect $output
                [$repeater findITerm Y] connect $link_net
                $next connect $link_net
                lappend cells $repeater
            }
            dict set touched [$link_net getName] $link_net
        }
        if {[llength $sides]} {
            lset leaf_names end "[lindex $leaf_names end], with repeaters ([join $sides {, }])"
        }
    }

    # Cells start in a block of short rows centred on the cluster's
    # place, or in one row of the plan's length with the kinds taken in
    # turn, and the legalizer takes them to the nearest free sites. A
    # kind with one cell stands in the row's middle, because the plan
    # counts the reach of a cluster from its centre, and at an end of a
    # long row it left a cell 25.1 um from the nearest inverter.
    if {$length > 0} {
        set by_kind [dict create]
        set singles {}
        foreach inst $cells {
            regexp {^spare_[st]\d+_([a-z0-9]+)_} [$inst getName] - kind
            dict lappend by_kind $kind $inst
        }
        dict for {kind insts} $by_kind {
            if {[llength $insts] == 1} {
                lappend singles {*}$insts
                dict unset by_kind $kind
            }
        }
        set ordered {}
        while {[dict size $by_kind]} {
            dict for {kind insts} $by_kind {
                lappend ordered [lindex $insts 0]
                if {[llength $insts] > 1} {
                    dict set by_kind $kind [lrange $insts 1 end]
                } else {
                    dict unset by_kind $kind
                }
            }
        }
        set half    [expr {[llength $ordered] / 2}]
        set ordered [concat [lrange $ordered 0 [expr {$half - 1}]] $singles [lrange $ordered $half end]]
        set step [expr {$length * $micron / max([llength $ordered] - 1, 1)}]
        set left [expr {round(($x - $length / 2.0) * $micron)}]
        foreach inst $ordered index [lsearch -all $ordered *] {
            $inst setLocation [expr {round($left + $index * $step)}] [expr {round($y * $micron)}]
            $inst setPlacementStatus PLACED
        }
    } else {
        set row_width [expr {3 * $micron}]
        set total 0
        foreach inst $cells {
            incr total [[$inst getMaster] getWidth]
        }
        set rows_needed [expr {($total + $row_width - 1) / $row_width}]
        set left   [expr {round($x * $micron) - $row_width / 2}]
        set bottom [expr {round(($y - $rows_needed * 0.27 / 2) * $micron)}]
        set offset 0
        foreach inst $cells {
            $inst setLocation [expr {$left + $offset}] $bottom
            $inst setPlacementStatus PLACED
            incr offset [[$inst getMaster] getWidth]
            if {$offset > $row_width} {
                set offset 0
                incr bottom 270
            }
        }
    }
    foreach inst $cells {
        dict set cluster_place $inst [$inst getLocation]
    }
    lappend added {*}$cells
    lappend report [list $name $region [llength $cells] $leaf_names $cells]
}

foreach inst $added {
    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] eq "NULL" && [$term isInputSignal]} {
            fail "spares: input [$inst getName]/[[$term getMTerm] getName] is open"
        }
    }
}
puts "spares: [llength $added] cells in [llength $clusters] clusters, [llength $linked] flops stitched"
if {[llength $added] > $spare_limit} {
    fail "spares: [llength $added] cells, more than the limit of $spare_limit"
}

# Their area against the start's standard cells, fill and taps aside
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {[lsearch -exact $added $inst] >= 0} continue
    set start_area [expr {$start_area + [cell_area $inst]}]
}
set spare_area 0.0
foreach inst $added {
    set spare_area [expr {$spare_area + [cell_area $inst]}]
}
set area_share [expr {100.0 * $spare_area / $start_area}]
puts [format "spares: %.1f um2, %.2f%% of the start's standard-cell area" [expr {$spare_area / $micron / $micron}] $area_share]
if {$area_share > $spare_area_limit} {
    fail [format "spares: %.2f%% of the start's standard-cell area, more than %.1f%%" $area_share $spare_area_limit]
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# Each spare flop stands after the flop of its leaf that it follows
set source [open $::env(ECO_CHAINS)]
set lines  [split [string trimright [read $source] \n] \n]
close $source
set chains {}
foreach line $lines {
    if {[string index $line 0] eq "#"} {
        lappend chains [list header $line]
    } elseif {[lindex $line 0] eq "chain"} {
        lappend chains [list chain $line]
    } else {
        lappend chains [list flop $line]
    }
}
foreach link $linked {
    lassign $link twin flop
    # The tile's chain file names flops without escapes, the top's with
    set index [lsearch -exact -index 1 $chains [plain_name $twin]]
    if {$index < 0} {
        set index [lsearch -exact -index 1 $chains [$twin getName]]
    }
    if {$index < 0} {
        fail "spares: [plain_name $twin] is on no chain"
    }
    set chains [linsert $chains [expr {$index + 1}] [list flop $flop]]
    for {set header $index} {[lindex $chains $header 0] ne "chain"} {incr header -1} {}
    lassign [lindex $chains $header 1] - number in out length inversions
    lset chains $header [list chain "chain $number $in $out [incr length] [incr inversions]"]
}
set file [open $flow_dir/scan_chains.txt w]
foreach entry $chains {
    puts $file [lindex $entry 1]
}
close $file

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Only the spares are legalized into free sites. Every other cell is
# locked for the placer and takes back its status after, and the spares
# are then fixed in place.
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# The legalizer takes the nearest free sites, often under the start's
# wires on M1 and M2, which the router must then move out of the way to
# reach the spare's pins. Each spare moves to the free site nearby under
# the fewest such nets, so that more of the start's wires stay as they
# are.
set bin_size [expr {$micron}]
set wire_bins [dict create]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getRoutingLevel] > 1} continue
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
            continue
        }
        set box [list [$net getId] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set column [expr {[$shape xMin] / $bin_size}]} {$column <= [$shape xMax] / $bin_size} {incr column} {
            for {set row [expr {[$shape yMin] / $bin_size}]} {$row <= [$shape yMax] / $bin_size} {incr row} {
                dict lappend wire_bins $column,$row $box
            }
        }
    }
}
proc nets_under {x_min y_min x_max y_max} {
    set found [dict create]
    for {set column [expr {$x_min / $::bin_size}]} {$column <= $x_max / $::bin_size} {incr column} {
        for {set row [expr {$y_min / $::bin_size}]} {$row <= $y_max / $::bin_size} {incr row} {
            if {![dict exists $::wire_bins $column,$row]} continue
            foreach box [dict get $::wire_bins $column,$row] {
                lassign $box id left bottom right top
                if {$x_max > $left && $x_min < $right && $y_max > $bottom && $y_min < $top} {
                    dict set found $id 1
                }
            }
        }
    }
    return [dict size $found]
}

# Free sites by row: the spans that placed cells hold
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set held_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach y [dict keys $rows] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend held_spans $y [list [$box xMin] [$box xMax] $inst]
        }
    }
}
proc site_free {inst x y width} {
    if {![dict exists $::rows $y]} {
        return 0
    }
    lassign [dict get $::rows $y] row left right
    if {$x < $left || $x + $width > $right} {
        return 0
    }
    if {[dict exists $::held_spans $y]} {
        foreach span [dict get $::held_spans $y] {
            lassign $span start end other
            if {$other ne $inst && $x < $end && $x + $width > $start} {
                return 0
            }
        }
    }
    return 1
}

# A spare moves by at most this much, which the plans' reach allows for,
# and never farther from its place in the plan than 3 um or where the
# legalizer put it, so that the plans' reach holds
set site_reach [expr {3 * $micron}]
set site_spread [expr {3 * $micron}]
set under_before 0
set under_after  0
foreach inst $added {
    set box    [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lassign [$inst getLocation] x0 y0
    set best       [list [nets_under [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0 $x0 $y0]
    if {[dict exists $cluster_place $inst]} {
        lassign [dict get $cluster_place $inst] centre_x centre_y
        set spread [expr {max(abs($x0 - $centre_x) + abs($y0 - $centre_y), $site_spread)}]
    } else {
        lassign [list $x0 $y0 $site_reach] centre_x centre_y spread
    }
    incr under_before [lindex $best 0]
    if {[lindex $best 0] > 0} {
        foreach y [dict keys $rows] {
            if {abs($y - $y0) > $site_reach} continue
            lassign [dict get $rows $y] row left right orient spacing
            set span [expr {$site_reach - abs($y - $y0)}]
            for {set x [expr {$x0 - $span}]} {$x <= $x0 + $span} {incr x $spacing} {
                set x [expr {$left + (($x - $left) / $spacing) * $spacing}]
                if {abs($x - $x0) + abs($y - $y0) > $site_reach} continue
                if {abs($x - $centre_x) + abs($y - $centre_y) > $spread} continue
                if {![site_free $inst $x $y $width]} continue
                set under [nets_under $x $y [expr {$x + $width}] [expr {$y + $height}]]
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$under < [lindex $best 0] || ($under == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $under $distance $x $y $orient]
                }
            }
        }
        if {[llength $best] == 5} {
            lassign $best under distance x y orient
            foreach key [dict keys $held_spans] {
                dict set held_spans $key [lsearch -all -inline -not -index 2 [dict get $held_spans $key] $inst]
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            dict lappend held_spans $y [list $x [expr {$x + $width}] $inst]
        }
    }
    incr under_after [lindex $best 0]
}
puts "spares: start nets over spare sites, $under_before before and $under_after after the site search"

foreach inst $added {
    $inst setPlacementStatus FIRM
    if {![is_flop $inst]} {
        $inst setDoNotTouch 1
    }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

# A spare flop whose scan input comes through a link repeater stands far
# from the flop it follows, so where the level's plan asks for it, it
# takes the scan enable of the start flop nearest to it rather than that
# flop's. Otherwise the enable leaf of a
# distant group carries the long stub: one such spare, 33 um from its
# neighbour, took the leaf to 91 ps at SS, over the 90 ps limit.
if {!$far_flop_enable_nearest} {
    set far_flops {}
}
foreach flop $far_flops {
    lassign [$flop getLocation] left bottom
    set x [expr {$left / double($micron)}]
    set y [expr {$bottom / double($micron)}]
    set nearest ""
    set nearest_distance 1e12
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
        set distance [distance_to $inst $x $y]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $inst
        }
    }
    set term [$flop findITerm SE]
    set old_net [$term getNet]
    set new_net [[$nearest findITerm SE] getNet]
    if {$new_net ne $old_net} {
        $term disconnect
        $term connect $new_net
        dict set touched [$new_net getName] $new_net
    }
    puts [format "spares: %s takes the scan enable of %s, %.1f um away" [$flop getName] [plain_name $nearest] $nearest_distance]
}

# ----------------------------------------------------------------------
# Change against the start
# ----------------------------------------------------------------------

set resized 0
set moved   0
set removed 0
foreach name [dict keys $start_master] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
        incr moved
    }
}
set summary [format "spares.change: %d cells added, %d removed, %d resized, %d moved, %d nets routed, of %d start instances" \
    [llength $added] $removed $resized $moved [dict size $touched] [dict size $start_master]]
puts $summary
if {$removed || $resized || $moved} {
    fail "spares: the start changed ($removed removed, $resized resized, $moved moved)"
}

set file [open $flow_reports/spares.rpt w]
puts $file $summary
puts $file [format "%-8s %-28s %6s %9s %9s  %s" cluster region cells x_um y_um "flop leaves"]
foreach entry $report {
    lassign $entry name region count leaf_names cells
    lassign [centroid $cells] x y
    puts $file [format "%-8s %-28s %6d %9.2f %9.2f  %s" $name $region $count $x $y [join $leaf_names ", "]]
}
foreach link $linked {
    puts $file "stitched [lindex $link 1] after [plain_name [lindex $link 0]]"
}
close $file

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

set near_insts $added
source eco/b2/route.tcl

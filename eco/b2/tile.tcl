# ----------------------------------------------------------------------
# tile.tcl    spare clusters of the tile
# ----------------------------------------------------------------------

# The ECO stops above this count, 2% of B0's 27,927 instances
set spare_limit 558

# and above this share of the start's standard-cell area
set spare_area_limit 1.5

# A spare flop far from the flop it follows keeps that flop's scan
# enable, since the tile's enable leaves meet the slew limit as they are
set far_flop_enable_nearest 0

# ----------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------

# A region's cluster holds two gates for a path fix, two inverters, one
# complex gate of each polarity for a select, one XNOR2 for a compare
# bit, one buffer of drive 4 and one flop on a leaf of the region's own
# gated clock. The control slice takes two flops on ungated leaves, for
# sticky bits that a core reset must clear while the columns are idle.
set region_mix  {nand2 2 nor2 1 inv 2 aoi22 1 oai22 1 xnor2 1 buf 1 clk:gated 1}
set control_mix {nand2 2 nor2 1 inv 2 aoi22 1 oai22 1 xnor2 1 buf 1 clk:ungated 2}
set small_mix   {nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xnor2 1 buf 1 clk:gated 1}

# Clusters keep off the core's edges, where the pins and the memories'
# halos are, and lie within this reach of every standard cell before
# legalization and the search for free sites, which move a spare by up
# to 3 um, under the 25 um of the specification
set edge_keepout 5.0
set plan_reach   20.0

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

set core    [$block getCoreArea]
set x_least [expr {[$core xMin] / double($micron) + $edge_keepout}]
set x_most  [expr {[$core xMax] / double($micron) - $edge_keepout}]
set y_least [expr {[$core yMin] / double($micron) + $edge_keepout}]
set y_most  [expr {[$core yMax] / double($micron) - $edge_keepout}]
proc inside {x y} {
    return [list [expr {min(max($x, $::x_least), $::x_most)}] [expr {min(max($y, $::y_least), $::y_most)}]]
}

set number 0
proc next_name {} {
    return [format "t%02d" [expr {[incr ::number] - 1}]]
}

# Control slice, split at its middle
set control [region_flops {u_control.*}]
set middle  [lindex [centroid $control] 0]
set halves  {{} {}}
foreach inst $control {
    set side [expr {[lindex [$inst getLocation] 0] / double($micron) < $middle ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] $inst]
}
foreach half $halves side {west east} {
    cluster [next_name] "control $side" {*}[inside {*}[centroid $half]] $control_mix
}

# Each column's logic, found by its registers
foreach column {0 1 2} {
    set prefix "g_column\\\[$column\\\].u_column"
    set regions [list \
        exponent          [list $prefix.u_exponent.*] {} \
        accumulator       [list $prefix.u_accumulator.*] {} \
        resolve           [list $prefix.u_drain.resolved*] {} \
        drain             [list $prefix.u_drain.*] [list $prefix.u_drain.resolved*] \
        "memory interface" [list $prefix.*] [list $prefix.u_*]]
    foreach {region patterns exclusions} $regions {
        cluster [next_name] "column $column $region" {*}[inside {*}[centroid [region_flops $patterns $exclusions]]] $region_mix
    }
}

# Two rows of small clusters inside the multiplier arrays' rows. The
# memories beside and below the arrays leave no other site in reach.
set products [region_flops {*.u_product.*}]
lassign [span $products 0] x_low x_high
lassign [span $products 1] y_low y_high
set count [expr {int(ceil(($x_high - $x_low) / 20.0))}]
foreach fraction {0.25 0.75} row {quarter three_quarter} {
    set y [expr {$y_low + $fraction * ($y_high - $y_low)}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$x_low + ($index + 0.5) * ($x_high - $x_low) / $count}]
        cluster [next_name] "array row at $fraction" {*}[inside $x $y] $small_mix
    }
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# Where a standard cell still lies beyond the reach of every cluster, a
# small cluster goes to the farthest such cell, until none is left
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
for {set round 0} {$round < 20} {incr round} {
    set farthest 0.0
    set place {}
    foreach {x y} $cells {
        set nearest 1e9
        foreach entry $clusters {
            set distance [expr {abs($x - [lindex $entry 2]) + abs($y - [lindex $entry 3])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set place [list $x $y]
        }
    }
    puts [format "spares: farthest cell %.1f um from a cluster" $farthest]
    if {$farthest <= $plan_reach} break
    cluster [next_name] "reach" {*}[inside {*}$place] $small_mix
}

# ----------------------------------------------------------------------
# spine.tcl    spare clusters of the spine
# ----------------------------------------------------------------------

# The ECO stops above this count, 2% of B1's 17,280 instances
set spare_limit 345

# and above this share of the start's standard-cell area
set spare_area_limit 1.5

# A spare flop far from the flop it follows takes the nearest start
# flop's scan enable, since the spine's enable leaves run short and a
# long stub put one over the slew limit
set far_flop_enable_nearest 1

# ----------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------

# A strip cluster holds the least that reaches every kind. The clusters
# at the result port register together hold B1's routed change mapped
# onto spare kinds: the compare's AND tree as about 37 two-input gates,
# three flops and about 51 buffers, since a metal-only change cannot
# resize a gate for drive. They hold 36 NAND2 and NOR2, 6 flops and 48
# buffers, and the spine's 1.5% of standard-cell area bounds them. The
# ring stop's cluster takes its two flops on two different ring_clk
# leaves.
set strip_mix {nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xnor2 1 buf 1 clk:any 1}
set port_mix  {nand2 3 nor2 3 inv 1 aoi22 1 oai22 1 xnor2 1 buf 8 clk:any 1}
set ring_mix  {nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xnor2 1 buf 1 ring_clk:any 2}

# Every standard cell lies within this reach of a cluster's place before
# legalization and the search for free sites, which move a spare by up
# to 3 um, under the 25 um of the specification
set plan_reach 21.5

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------

# The strip between the two rows of tiles
set low  1e12
set high 1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set low [expr {$low == 1e12 ? [$box yMax] : max($low, [$box yMax])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
    }
}
set strip_y [expr {($low + $high) / 2.0 / $micron}]
set strip_x [expr {[[$block getDieArea] xMax] / double($micron)}]

set number 0
proc next_name {} {
    return [format "s%02d" [expr {[incr ::number] - 1}]]
}

# Result port register: its flops in order along the strip, cut into
# six groups of equal count, each with a cluster in one row along it, so
# that the clusters crowd where the flops do and every flop has spares
# within a few um. A change that taps these weak flops can load them
# only through a short stub.
set port_length 8.0
set port [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} [region_flops {u_collector.res_data*}]]
set count 6
for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $port] / $count}]
    set last  [expr {($index + 1) * [llength $port] / $count - 1}]
    set group [lrange $port $first $last]
    lassign [span $group 0] x_low x_high
    cluster [next_name] "result port register" {*}[centroid $group] $port_mix [expr {max($x_high - $x_low, $port_length)}]
}

# Register block, split at its middle
set registers [region_flops {u_registers.*} {u_registers.u_sync_*}]
lassign [centroid $registers] middle registers_y
set halves {{} {}}
foreach inst $registers {
    set side [expr {[lindex [$inst getLocation] 0] / double($micron) < $middle ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] $inst]
}
foreach half $halves side {west east} {
    cluster [next_name] "register block $side" {*}[centroid $half] $strip_mix
}

# Ring stop, beside its synchronizers
set ring [region_flops {u_ring_stop.u_sync_*}]
cluster [next_name] "ring stop" {*}[centroid $ring] $ring_mix

# Along the strip, from west to east, a strip cluster wherever a point
# is out of reach of every cluster so far. A cluster reaches along the
# strip as far as the plan's reach leaves once it has reached the
# strip's farthest cell across it.
set low_cell  1e9
set high_cell -1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set low_cell  [expr {min($low_cell, $y)}]
    set high_cell [expr {max($high_cell, $y)}]
}
proc along {y} {
    return [expr {$::plan_reach - max(abs($y - $::low_cell), abs($y - $::high_cell))}]
}
set x 0.0
while {$x < $strip_x} {
    set covered ""
    foreach entry $clusters {
        lassign $entry - - cluster_x cluster_y
        set reach [along $cluster_y]
        if {abs($cluster_x - $x) <= $reach} {
            if {$covered eq "" || $cluster_x + $reach > $covered} {
                set covered [expr {$cluster_x + $reach}]
            }
        }
    }
    if {$covered ne ""} {
        set x [expr {$covered + 0.01}]
        continue
    }
    set place [expr {min($x + [along $strip_y], $strip_x - 2.0)}]
    cluster [next_name] "strip" $place $strip_y $strip_mix
    set x [expr {$place + [along $strip_y] + 0.01}]
}

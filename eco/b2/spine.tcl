# ----------------------------------------------------------------------
# spine.tcl    spare clusters of the spine
# ----------------------------------------------------------------------

# The ECO stops above this count, 2% of B1's 17,280 instances
set spare_limit 345

# ----------------------------------------------------------------------
# Mixes
# ----------------------------------------------------------------------

# A strip cluster holds the least that reaches every kind. The clusters
# at the result port register together hold B1's routed change mapped
# onto spare kinds: the compare's AND tree as about 37 two-input gates,
# three flops and about 51 buffers (here 40, 5 and 50), since a metal-only change cannot
# resize a gate for drive. The ring stop's cluster takes its two flops on
# two different ring_clk leaves.
set strip_mix {nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xnor2 1 buf 1 clk:any 1}
set port_mix  {nand2 4 nor2 4 inv 2 aoi22 1 oai22 1 xnor2 1 buf 10 clk:any 1}
set ring_mix  {nand2 1 nor2 1 inv 1 aoi22 1 oai22 1 xnor2 1 buf 1 ring_clk:any 2}

# Along the strip every cell lies within this distance in x of a
# cluster, so that with half the strip's 22.68 um in y it stays within
# the 25 um of the specification. Clusters then stand at most 24 um apart.
set strip_reach 12.0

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

# Result port register: its flops' span, cut into five clusters
set port [region_flops {u_collector.res_data*}]
lassign [span $port 0] x_low x_high
set port_y [lindex [centroid $port] 1]
set count 5
for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x_low + ($index + 0.5) * ($x_high - $x_low) / $count}]
    cluster [next_name] "result port register" $x $port_y $port_mix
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

# Along the strip, from west to east, a cluster wherever a point is out
# of reach of every cluster so far
set x 0.0
while {$x < $strip_x} {
    set covered ""
    foreach entry $clusters {
        set cluster_x [lindex $entry 2]
        if {abs($cluster_x - $x) <= $strip_reach} {
            if {$covered eq "" || $cluster_x > $covered} {
                set covered $cluster_x
            }
        }
    }
    if {$covered ne ""} {
        set x [expr {$covered + $strip_reach + 0.01}]
        continue
    }
    set place [expr {min($x + $strip_reach, $strip_x - 2.0)}]
    cluster [next_name] "strip" $place $strip_y $strip_mix
    set x [expr {$place + $strip_reach + 0.01}]
}

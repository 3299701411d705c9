# ----------------------------------------------------------------------
# clock.tcl    spine clock trunk, pair taps and register tree
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::micron}
}

proc sta_pins {terms} {
    lmap term $terms {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}
}

proc input_of {buffer} {
    get_pins -of_objects $buffer -filter "direction == input"
}

proc output_net {buffer} {
    get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set registers {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend tile_pins $term
    } else {
        lappend registers $term
    }
}
if {[llength $tile_pins] != 8} {
    fail "clock: clk reaches [llength $tile_pins] tile pins, not 8"
}

# The tiles of a pair face each other, so both clk pins of a pair stand
# at one x, and the strip lies between the rows.
set pair_pins   [dict create]
set strip_south 0
set strip_north [[$block getDieArea] yMax]
foreach term $tile_pins {
    dict lappend pair_pins [[$term getBBox] xCenter] $term
    set tile [[$term getInst] getBBox]
    if {[$tile yMin] == 0} {
        set strip_south [expr {max($strip_south, [$tile yMax])}]
    } else {
        set strip_north [expr {min($strip_north, [$tile yMin])}]
    }
}
set pair_places  [lsort -integer [dict keys $pair_pins]]
set strip_middle [microns [expr {($strip_south + $strip_north) / 2}]]
if {[llength $pair_places] != 4} {
    fail "clock: the tiles' clk pins stand at [llength $pair_places] places, not 4"
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# clk runs from its pin at the west end to the middle of the strip and
# splits there twice, so that each pair's tap, which drives the clk pins
# of its two tiles, lies at the same depth and wire length from the pin.
# Branches join half way between their places. A branch longer than
# trunk_repeat gets repeaters at equal steps, as many on both sides of a
# join.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_repeat 60.0
set trunk_cells  {}

proc repeat_towards {from to load} {
    set steps [expr {int(ceil(abs($to - $from) / $::trunk_repeat))}]
    for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$to + ($from - $to) * $step / $steps}]
        set repeater [insert_buffer -buffer_cell $::trunk_buffer -load_pins $load \
                          -location [list $x $::strip_middle] \
                          -buffer_name clock_trunk -net_name clock_trunk]
        lappend ::trunk_cells $repeater
        set load [input_of $repeater]
    }
    return $load
}

set taps     {}
set branches {}
foreach place $pair_places pair {0 1 2 3} {
    set tap [insert_buffer -buffer_cell $trunk_buffer -location [list [microns $place] $strip_middle] \
                 -load_pins [sta_pins [dict get $pair_pins $place]] \
                 -buffer_name clock_tap_$pair -net_name clock_tap_$pair]
    lappend taps $tap
    lappend branches [list [microns $place] [input_of $tap]]
}

while {[llength $branches] > 1} {
    set joined {}
    foreach {west east} $branches {
        lassign $west west_x west_load
        lassign $east east_x east_load
        set x     [expr {($west_x + $east_x) / 2}]
        set loads [list [repeat_towards $x $west_x $west_load] [repeat_towards $x $east_x $east_load]]
        set join  [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
                       -location [list $x $strip_middle] \
                       -buffer_name clock_trunk -net_name clock_trunk]
        lappend trunk_cells $join
        lappend joined [list $x [input_of $join]]
    }
    set branches $joined
}
set middle [lindex $trunk_cells end]

# From the pin to the middle of the strip
lassign [lindex $branches 0] middle_x middle_load
set pin_x [microns [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]]
set load  [repeat_towards $pin_x $middle_x $middle_load]
set root  [insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
               -location [list [expr {$pin_x + 1.0}] $strip_middle] \
               -buffer_name clock_root -net_name clock_root]
lappend trunk_cells $root

# The trunk's nets keep double spacing on the layers that carry them,
# as the tree builder's root nets do. The router tapers wider wires on
# this kit to the least width, so the rule leaves the width alone.
create_ndr -name clock_trunk -spacing {M1:M3 *1 M4:M7 *2 M8:Pad *1}
foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net [get_full_name [output_net $cell]]
}

# ----------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------

# All spine registers hang on one tree taken at the trunk's middle, not
# on the taps. Only that tree then lies outside the common clock path of
# two spine registers, which keeps the on-chip variation of the long
# spine paths small; delay buffers ahead of it let the registers see the
# clock when the tiles' own registers do.
set register_root [insert_buffer -buffer_cell $trunk_buffer -location [list $middle_x $strip_middle] \
                       -load_pins [sta_pins $registers] \
                       -buffer_name clock_registers -net_name clock_registers]
set input [[$block findInst [get_full_name $register_root]] findITerm A]
$input disconnect
$input connect [$block findNet [get_full_name [output_net $middle]]]

# Trees below the register root and for ring_clk. Leaves are held to
# 60 ps at SS so that every clock pin stays under 80 ps once routed.
set clock_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 60
set clock_max_skew 25

set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets [list [get_full_name [output_net $register_root]] [[[$block findBTerm ring_clk] getNet] getName]] \
    -buf_list $clock_buffers \
    -root_buf $trunk_buffer \
    {*}[clock_tree_skew_options $clock_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Balance against the tiles
# ----------------------------------------------------------------------

# Middle of the early and late arrival of the rising edge at a pin at SS
proc arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "clock: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Delay from the tile's clk pin to its latest register, which the tile's
# slow timing view gives as a table over the pin's transition
proc tile_latency {slew} {
    set view [lindex $::env(FLOW_LIB) 0]
    set file [open $view]
    set text [read $file]
    close $file
    set pin [string first {pin("clk")} $text]
    if {$pin < 0 || ![regexp -start $pin {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} \
                          $text -> template values]} {
        fail "clock: $view gives no clock tree path at clk"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> slews]} {
        fail "clock: $view has no template $template"
    }
    set slews  [split $slews ,]
    set values [split $values ,]
    set last   [expr {[llength $slews] - 2}]
    for {set index 0} {$index < $last && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
    lassign [lrange $slews $index [expr {$index + 1}]] low high
    lassign [lrange $values $index [expr {$index + 1}]] before after
    expr {$before + ($after - $before) * ($slew - $low) / ($high - $low)}
}

# Takes a delay buffer out and joins its loads to its input net
proc remove_delay {delay} {
    set inst   [$::block findInst [get_full_name $delay]]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay buffers go ahead of the register root until the registers' mean
# arrival at SS is nearest that of the tiles' registers, their pins'
# arrival plus the tile's own latency. What the registers lack is
# measured once on global routes, because the placement's estimate
# prices the trunk's long nets a third slower than they route, which
# left the tiles' registers 30 ps early. The delay buffers' short nets
# are then priced as placed. Each step keeps whichever delay cell lands
# nearest, and the loop stops once none comes nearer.
set pins [sta_pins $tile_pins]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
estimate_parasitics -global_routing
set target  [expr {[mean [lmap pin $pins {arrival $pin}]] \
                   + [tile_latency [mean [lmap pin $pins {get_property $pin slew_max}]]]}]
set lacking [expr {$target - [mean [lmap pin [sta_pins $registers] {arrival $pin}]]}]

proc added {} {
    expr {[arrival [input_of $::register_root]] - [arrival [get_pins -of_objects $::middle -filter "direction == output"]]}
}
estimate_parasitics -placement
set base  [added]
set early $lacking

set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set delays      {}
set load        [input_of $register_root]
while {$early > 0} {
    if {[llength $delays] >= 16} {
        fail "clock: 16 delay buffers leave the registers [format %.1f $early] ps early"
    }
    set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $load \
                   -location [list $middle_x $strip_middle] \
                   -buffer_name clock_delay -net_name clock_delay]
    set best {}
    foreach cell $delay_cells {
        replace_cell $delay $cell
        estimate_parasitics -placement
        set later [expr {$lacking - [added] + $base}]
        if {$best eq "" || abs($later) < abs([lindex $best 1])} {
            set best [list $cell $later]
        }
    }
    if {abs([lindex $best 1]) >= abs($early)} {
        remove_delay $delay
        break
    }
    lassign $best cell early
    replace_cell $delay $cell
    lappend delays $delay
    set load [input_of $delay]
}
estimate_parasitics -placement

# Repair would buffer the trunk's long nets as it does data nets, which
# puts the tiles' clock late against the balance set here, so the nets
# from the pin down to each tap and to the register root are kept too.
set kept [concat $trunk_cells $taps $register_root $delays]
set_dont_touch $kept
set_dont_touch [concat [get_nets -of_objects [get_ports clk]] [lmap cell $kept {output_net $cell}]]
puts [format "clock: trunk of %d buffers to %d taps, %d delay buffers, registers %.1f ps after the tiles' own at SS" \
          [llength $trunk_cells] [llength $taps] [llength $delays] [expr {-$early}]]

# ----------------------------------------------------------------------
# clock.tcl    tile clock tree and early memory clocks
# ----------------------------------------------------------------------

# The tree starts at the clk pin on the spine edge. Its wires are priced
# at M5, where it is routed, and its leaves are held to 60 ps at SS so
# that every clock pin stays under 80 ps at SS after routing.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew    60
set clock_max_skew    25

# Each memory's clock pin leads the registers' mean arrival at FF by
# memory_advance, as near as whole delay buffers come.
set memory_advance     50
set memory_root_buffer BUFx12f_ASAP7_75t_L
set memory_buffer      BUFx12f_ASAP7_75t_L
set memory_delays      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------

# Left on the clock net, the memories would get a macro tree of their
# own, balanced apart from the registers.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    if {[$term getNet] ne $clock_net} {
        fail "clock: [$inst getName]/clk is not on clk"
    }
    $term disconnect
    lappend memory_pins $term
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

set_wire_rc -clock -layer M5
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    {*}[clock_tree_skew_options $clock_max_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------

# Middle of the early and late arrival of the rising clock edge at a
# pin at FF
proc fast_arrival {pin} {
    with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fail "clock: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Mean arrival at the registers at FF, clock gates and memories aside
set memory_masters [lsort -unique [lmap term $memory_pins {[[$term getInst] getMaster] getName}]]
set register_pins  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master ni $memory_masters && ![string match ICG* $master]} {
        lappend register_pins $pin
    }
}
proc register_arrival {} {
    set arrivals [lmap pin $::register_pins {fast_arrival $pin}]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc place_of {inst} {
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    lmap value [$inst getLocation] {expr {double($value) / $::micron}}
}

# Inserts delay buffers ahead of a pin, beside the cell that it drives,
# while the arrival that the script measure gives is early against the
# target. Each step tries every delay cell and keeps the one that lands
# nearest the target, and none where none comes nearer than the step
# before. Returns the buffers kept.
proc delay_towards {target measure load} {
    set delays {}
    set place  [place_of [get_cells -of_objects $load]]
    set early  [expr {$target - [uplevel 1 $measure]}]
    while {$early > 0} {
        if {[llength $delays] >= 8} {
            fail "clock: eight delay buffers ahead of [get_full_name $load] are not enough"
        }
        set best {}
        foreach cell $::memory_delays {
            set delay [insert_buffer -buffer_cell $cell -load_pins $load -location $place]
            estimate_parasitics -placement
            set later [expr {$target - [uplevel 1 $measure]}]
            remove_delay $delay
            if {abs($later) < abs($early) && ($best eq "" || abs($later) < abs([lindex $best 1]))} {
                set best [list $cell $later]
            }
        }
        estimate_parasitics -placement
        if {$best eq ""} break
        lassign $best cell early
        set delay [insert_buffer -buffer_cell $cell -load_pins $load -location $place]
        estimate_parasitics -placement
        lappend delays $delay
        set load [get_pins -of_objects $delay -filter "direction == input"]
    }
    return $delays
}

# Takes a delay buffer out and joins its loads to its input net
proc remove_delay {delay} {
    set inst   [[ord::get_db_block] findInst [get_full_name $delay]]
    set input  {}
    set output {}
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        if {[$term isOutputSignal]} {
            set output [$term getNet]
        } else {
            set input [$term getNet]
        }
    }
    foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
            $term disconnect
            $term connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# The memories hang on a root buffer of their own beside the tree's root,
# on the clk pin's net. Each 25 fF memory clock pin needs a buffer right
# beside it.
if {[llength [$clock_net getITerms]] != 1} {
    fail "clock: clk drives [llength [$clock_net getITerms]] pins ahead of the tree"
}
set root [get_pins [[[lindex [$clock_net getITerms] 0] getInst] getName]/A]
set memory_clock_pins {}
set memory_buffers    {}
foreach term $memory_pins {
    set box   [$term getBBox]
    set place [list [expr {double([$box xCenter]) / $micron}] [expr {double([$box yCenter]) / $micron}]]
    $term connect $clock_net
    set pin   [get_pins [[$term getInst] getName]/clk]
    lappend memory_clock_pins $pin
    lappend memory_buffers [insert_buffer -buffer_cell $memory_buffer -load_pins $pin -location $place]
}
set branch_pins [get_pins -of_objects $memory_buffers -filter "direction == input"]
set memory_root [insert_buffer -buffer_cell $memory_root_buffer -load_pins $branch_pins \
                     -location [place_of [get_cells -of_objects $root]]]
estimate_parasitics -placement

# Where even the latest memory is not early enough, the register tree is
# delayed as a whole at its root, and each memory then gets delay buffers
# ahead of its own buffer towards the target.
proc memory_lead {} {
    set latest [tcl::mathfunc::max {*}[lmap pin $::memory_clock_pins {fast_arrival $pin}]]
    expr {[register_arrival] - $latest}
}
set delays [delay_towards $memory_advance {memory_lead} $root]
set memory_target [expr {[register_arrival] - $memory_advance}]
foreach pin $memory_clock_pins buffer $memory_buffers {
    lappend delays {*}[delay_towards $memory_target {fast_arrival $pin} \
                           [get_pins -of_objects $buffer -filter "direction == input"]]
    puts [format "clock: %s %.1f ps ahead of the registers at FF" \
              [get_full_name $pin] [expr {[register_arrival] - [fast_arrival $pin]}]]
}
set_dont_touch [concat $memory_root $memory_buffers $delays]

# ----------------------------------------------------------------------
# clock_tree.tcl    clock tree and hold buffers of a level
# ----------------------------------------------------------------------

set level    $env(CHECK_LEVEL)
set misses   0

proc miss {item text} {
    global misses
    incr misses
    puts [format "miss  %-14s %s" $item $text]
}

proc pass {item text} {
    puts [format "pass  %-14s %s" $item $text]
}

proc note {item text} {
    puts [format "note  %-14s %s" $item $text]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Clock pins at SS, the memories' lead at FF and its tolerance, and the
# hold buffers' share of the cell area
set clock_slew_limit    80.0
set memory_lead         50.0
set memory_lead_margin  10.0
set hold_share_limit    8.0

# B0's rules, for the counts that decide whether A0's flow must change
set b0_slew_limit       90.0
set b0_hold_margin      10.0

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

define_corners SS FF
foreach corner {SS FF} libraries {KIT_SLOW_LIB KIT_FAST_LIB} {
    foreach file [concat $env($libraries) $env(CHECK_LIB)] {
        read_liberty -corner $corner $file
    }
}
read_lef $env(KIT_TECH_LEF)
foreach file [concat $env(KIT_CELL_LEF) $env(CHECK_LEF)] {
    read_lef $file
}
read_def $env(CHECK_INPUT)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extracted wires where the layout is routed, estimated ones before
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(KIT_RCX)
    set spef [file rootname $env(CHECK_INPUT)].clock_tree.spef
    write_spef $spef
    read_spef $spef
    note parasitics "extracted from the routed layout"
} else {
    source $env(KIT_RC)
    estimate_parasitics -placement
    note parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Middle of the early and late arrival of the rising edge of clk
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
set registers {}
set memories  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in $macros} {
        lappend memories $pin
    } elseif {![string match ICG* $master]} {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "no register is clocked"
}

# Insertion delay and skew at the registers
foreach corner {SS FF} {
    set times [lmap pin $registers {arrival $pin $corner}]
    set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    note insertion [format "%s: %d registers, %.1f to %.1f ps, mean %.1f ps" \
                        $corner [llength $times] $least $most $mean($corner)]
    note skew [format "%s: %.1f ps between the earliest and latest register" $corner [expr {$most - $least}]]
}

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------

set worst 0.0
set worst_pin {}
foreach pin [concat $registers $memories] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
}
set text [format "%.1f ps at %s, limit %.1f ps at SS" $worst $worst_pin $clock_slew_limit]
if {$worst > $clock_slew_limit} {
    miss clock_slew $text
} else {
    pass clock_slew $text
}

foreach pin $memories {
    set lead [expr {$mean(FF) - [arrival $pin FF]}]
    set text [format "%s %.1f ps ahead of the registers at FF, planned %.1f +- %.1f ps" \
                  [get_full_name $pin] $lead $memory_lead $memory_lead_margin]
    if {abs($lead - $memory_lead) > $memory_lead_margin} {
        miss memory_lead $text
    } else {
        pass memory_lead $text
    }
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

# The hold repair names its buffers holdN. The cell area counts standard
# cells and taps, fill aside.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    incr instances
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set share [expr {100 * $hold_area / $cell_area}]
set text [format "%d buffers, %.1f of %.1f um2, %.2f%%, limit %.1f%%" \
              $hold_count $hold_area $cell_area $share $hold_share_limit]
if {$share > $hold_share_limit} {
    miss hold_buffers $text
} else {
    pass hold_buffers $text
}

# ----------------------------------------------------------------------
# Counts for B0
# ----------------------------------------------------------------------

# Nets whose driver breaks B0's slew limit at SS, and endpoints whose
# hold slack is under B0's margin at either corner
set slow_nets 0
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin slew_max] > $b0_slew_limit} {
            incr slow_nets
            break
        }
    }
}
set short_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max $b0_hold_margin]]
note b0 [format "%d nets over %.0f ps at SS, %d hold endpoints under %.0f ps, %.2f%% of %d instances" \
             $slow_nets $b0_slew_limit $short_ends $b0_hold_margin \
             [expr {100.0 * ($slow_nets + $short_ends) / $instances}] $instances]

puts [expr {$misses ? "clock tree: $misses misses" : "clock tree: every target met"}]
exit [expr {$misses ? 1 : 0}]

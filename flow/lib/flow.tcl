# ----------------------------------------------------------------------
# flow.tcl    loading, saving and checks shared by the stages
# ----------------------------------------------------------------------

# Each stage runs from the project's root with these set by make:
#   FLOW_LEVEL, FLOW_BLOCK, FLOW_TOP, FLOW_STAGE, FLOW_INPUT, FLOW_DIR, FLOW_SDC,
#   FLOW_LEF, FLOW_LIB, FLOW_EXTRA, and the kit's KIT_* lists.

set flow_level   $::env(FLOW_LEVEL)
set flow_block   $::env(FLOW_BLOCK)
set flow_stage   $::env(FLOW_STAGE)
set flow_dir     $::env(FLOW_DIR)
set flow_reports $flow_dir/reports
file mkdir $flow_reports

set_thread_count $::env(THREADS)

# Options that only the layout tool of the day has
source tools/hooks.tcl

# ----------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------

# Reads the slow corner's Liberty, then the design: the netlist with every
# LEF at the floorplan, the database of the stage before otherwise.
proc open_stage {} {
    foreach file [concat $::env(KIT_SLOW_LIB) $::env(FLOW_LIB)] {
        read_liberty $file
    }

    set input $::env(FLOW_INPUT)
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef -tech $::env(KIT_TECH_LEF)
        foreach file [concat $::env(KIT_CELL_LEF) $::env(FLOW_LEF)] {
            read_lef -library $file
        }
        read_verilog $input
        link_design $::env(FLOW_TOP)
    }
}

# Reads the database of the stage before with each named corner (SS, TT
# or FF) as a corner of its own, for repair and reports at several
# corners. The memories' typical view serves every corner. A level's own
# view named NAME_SS.lib stands for NAME_TT.lib and NAME_FF.lib beside it.
proc open_corners {args} {
    set kit_libraries {SS KIT_SLOW_LIB TT KIT_TYPICAL_LIB FF KIT_FAST_LIB}
    define_corners {*}$args
    foreach corner $args {
        foreach file $::env([dict get $kit_libraries $corner]) {
            read_liberty -corner $corner $file
        }
        foreach file $::env(FLOW_LIB) {
            set view [string map [list _SS. _$corner.] $file]
            if {![file exists $view]} {
                fail "no $corner view $view"
            }
            read_liberty -corner $corner $view
        }
    }
    read_db $::env(FLOW_INPUT)
}

# Reads the constraints (the level's own unless a file is named), then
# sets the wire values of the kit. The timer only warns where a query
# matches nothing, so each query is wrapped to fail instead while the
# constraints are read.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(FLOW_SDC)
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::flow_inner_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_inner_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_inner_$query ::$query
    }
    if {$failed} {
        error $message
    }

    source $::env(KIT_RC)
}

# Extracts the routed wires and hands them to the timer through a SPEF
# file beside the stage's database
proc extract_wires {} {
    set spef $::flow_dir/$::flow_stage.spef
    extract_parasitics -ext_model_file $::env(KIT_RCX)
    write_spef $spef
    read_spef $spef
}

# ----------------------------------------------------------------------
# Saving
# ----------------------------------------------------------------------

proc save_stage {} {
    set base $::flow_dir/$::flow_stage
    write_db      $base.odb.new
    write_def     $base.def
    write_verilog $base.v
    file rename -force $base.odb.new $base.odb
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Repair of slew, capacitance and fanout. A level's setup may list ports
# that its mode holds by case analysis but that switch in scan test
# (held_ports); repair passes over a constant net, so they are freed for
# it and held again after.
proc repair_electrical {args} {
    set held {}
    if {[info exists ::held_ports] && [llength $::held_ports]} {
        set held [get_ports $::held_ports]
        unset_case_analysis $held
    }
    repair_design -slew_margin $::repair_slew_margin {*}$args
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

# Every endpoint is timed, every register has one clock and every loop
# is cut. A port without a delay is not a gap by itself, because the
# top bounds its resets and its strap by set_max_delay alone. Warning
# STA-3793 names pins of a block's timing view that case analysis ties,
# and is not a gap either.
proc check_constraints {} {
    set report $::flow_reports/$::flow_stage.setup.rpt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
    set file [open $report]
    set gaps [lsearch -all -inline -not -regexp [split [string trim [read $file]] \n] {STA-3793}]
    close $file
    if {[llength $gaps]} {
        fail "constraints leave gaps, see $report"
    }
}

# Macros are placed, fixed, inside the core, on the placement grid and
# apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            fail "macro $name is off the placement grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
}

# Every supply pin is on its net, and each supply net is one connected grid
proc check_supply {args} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] {*}$args \
                        -error_file $::flow_reports/$::flow_stage.[$net getName].grid.rpt} message]} {
            fail "supply net [$net getName] is not one grid: $message"
        }
    }
}

# Ports whose nets meet other cells directly, with no buffer of their
# own between. Clock ports are left to the tree's root, and a port
# without loads, such as an unread strap, counts as buffered.
proc bare_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bare {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[string map {\\ {}} [$term getName]] in $clock_ports} continue
        set cells [$net getITerms]
        if {![llength $cells]} continue
        set master [[[lindex $cells 0] getInst] getMaster]
        if {[llength $cells] > 1 || ![regexp {^BUF} [$master getName]]} {
            lappend bare $term
        }
    }
    return $bare
}

# Puts a buffer beside the pin of each bare port, so that every port that
# switches is driven or received by a buffer. Repair would take such a
# buffer out again as useless, so it is kept untouched.
proc buffer_bare_ports {buffer_cell} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set buffers {}
    foreach term [bare_ports] {
        set box   [[lindex [$term getBPins] 0] getBBox]
        set place [list [expr {double([$box xCenter]) / $micron}] [expr {double([$box yCenter]) / $micron}]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [[$term getNet] getName]] -location $place]
        lappend buffers $buffer

        # The buffer takes every load of the net, so an output port that
        # the logic also reads hands those loads back to the buffer's input
        if {[$term getIoType] eq "OUTPUT"} {
            set inst     [[ord::get_db_block] findInst [get_full_name $buffer]]
            set input    [[$inst findITerm A] getNet]
            foreach load [[$term getNet] getITerms] {
                if {[$load getInst] eq $inst} continue
                $load disconnect
                $load connect $input
            }
        }
    }
    if {[llength $buffers]} {
        set_dont_touch $buffers
    }
    puts "$::flow_stage: [llength $buffers] ports buffered"
}

proc check_port_buffers {} {
    set bare [bare_ports]
    if {[llength $bare]} {
        fail "[llength $bare] ports meet logic with no buffer between, first [[lindex $bare 0] getName]"
    }
}

# No row has a gap: the standard cells, taps and fill of each row cover
# it from end to end. Rows stop short of the macros' halos.
proc check_filled_rows {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set spans [expr {[dict exists $cells [$box yMin]] ? [dict get $cells [$box yMin]] : {}}]
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span west east
            if {$east <= [$box xMin] || $west >= [$box xMax]} continue
            if {$west > $reach} {
                incr gaps
            }
            set reach [expr {max($reach, $east)}]
        }
        if {$reach < [$box xMax]} {
            incr gaps
        }
    }
    if {$gaps > 0} {
        fail "$gaps gaps in the rows are left unfilled"
    }
}

# The router's report of violations is empty, or names each violation
proc check_route_report {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count > 0} {
        fail "$count routing violations, see $report"
    }
    if {[string trim $text] ne ""} {
        fail "routing report $report holds no violation that could be read"
    }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Standard cells and taps over the core less the macros' footprints
proc utilization {} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    list $cells $macros $core_area [expr {100 * $cells / ($core_area - $macros)}]
}

# Share of each threshold flavour among the standard cells, taps aside
proc flavour_shares {} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set shares {}
    dict for {flavour count} $counts {
        lappend shares [format "%sVT %.1f%%" $flavour [expr {100.0 * $count / max($total, 1)}]]
    }
    list $total [join $shares ", "]
}

proc report_stage {} {
    set report $::flow_reports/$::flow_stage.rpt
    lassign [utilization] cells macros core share
    lassign [flavour_shares] count shares
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set summary [format "%s: die %.3f x %.3f um, %d cells (%s), %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
        $::flow_stage [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
        $count $shares $cells $macros $core $share]
    puts $summary
    set file [open $report w]
    puts $file $summary
    close $file
    report_design_area                                      >> $report
    report_worst_slack -max -digits 1                       >> $report
    report_tns -digits 1                                    >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
        > $::flow_reports/$::flow_stage.paths.rpt
}

# Buffers of the hold repair, which names them holdN, as a share of the
# standard-cell area
proc report_hold_buffers {} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set added  0.0
    set count  0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set master [$inst getMaster]
        set added [expr {$added + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr count
    }
    lassign [utilization] cells
    set summary [format "%s: %d hold buffers, %.1f um2, %.2f%% of the cell area" \
        $::flow_stage $count $added [expr {100 * $added / $cells}]]
    puts $summary
    set file [open $::flow_reports/$::flow_stage.rpt a]
    puts $file $summary
    close $file
}

# Worst setup slack and its total, and worst hold slack, at each corner
# of the session, as one line of the stage's timing report; the first
# line of a session starts the file anew
proc report_timing_summary {label} {
    set figures {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        lappend figures [format "%s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
    set summary "$label: [join $figures {; }]"
    puts $summary
    set file [open $::flow_reports/$::flow_stage.timing.rpt [expr {[info exists ::timing_started] ? "a" : "w"}]]
    set ::timing_started 1
    puts $file $summary
    close $file
}

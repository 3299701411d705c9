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

# Reads the constraints, then sets the wire values of the kit. The timer
# only warns where a query matches nothing, so each query is wrapped to
# fail instead while the constraints are read.
proc read_constraints {} {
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
    set failed [catch {read_sdc $::env(FLOW_SDC)} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_inner_$query ::$query
    }
    if {$failed} {
        error $message
    }

    source $::env(KIT_RC)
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

proc fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

# Every endpoint is timed and every port has its delay
proc check_constraints {} {
    set report $::flow_reports/$::flow_stage.setup.rpt
    check_setup -verbose > $report
    if {[file size $report] > 0} {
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

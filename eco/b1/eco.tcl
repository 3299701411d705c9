# ----------------------------------------------------------------------
# eco.tcl    B1 overflow flag mapped onto the routed B0 top
# ----------------------------------------------------------------------

source flow/lib/flow.tcl
source flow/$flow_block/setup.tcl
source eco/b1/settings.tcl

# The routed B0 top, timed with its extracted wires
open_corners SS FF
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $flow_dir/eco.before.spef
read_spef $flow_dir/eco.before.spef

set block    [ord::get_db_block]
set database [ord::get_db]

# ----------------------------------------------------------------------
# Paths the flag loads
# ----------------------------------------------------------------------

# The collector's read path into the result port register, the result
# ports, and the transfer into the ring stop's answer
proc report_flag_paths {label} {
    set file $::flow_reports/eco.$label.paths.rpt
    report_checks -path_delay max -to [get_pins -hierarchical u_collector.res_data*/D] -format end \
        -group_path_count 4 -digits 1 > $file
    report_checks -path_delay max -to [get_ports {res_valid res_data* res_tag*}] -format end \
        -group_path_count 4 -digits 1 >> $file
    report_checks -path_delay max -through [get_pins -hierarchical u_collector.res_data*/QN] -format end \
        -group_path_count 4 -digits 1 >> $file
    report_checks -path_delay max -from [get_ports res_ready] -format end -group_path_count 4 -digits 1 >> $file
    report_checks -path_delay min -to [get_pins -hierarchical {u_registers.error* u_registers.mirror_error* \
        u_ring_stop.error_copy* u_ring_stop.ring_out_data*}] -format end -group_path_count 8 -digits 1 >> $file
}
report_timing_summary eco.before
report_flag_paths before

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# Every instance of B0 with its master, status and place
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
global_route -start_incremental

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Names in the patch are the netlist's, unescaped; the database keeps
# the brackets of an instance name escaped
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        fail "eco: no instance $name"
    }
    return $inst
}
proc find_net {name} {
    foreach candidate [list $name [database_name $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    fail "eco: no net $name"
}

set patch   [open $::env(ECO_PATCH)]
set added   {}
set removed {}
set linked  {}
set touched_nets [dict create]
foreach line [split [read $patch] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch -- [lindex $words 0] {
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        cell {
            lassign $words - name master_name
            set master [$database findMaster $master_name]
            if {$master eq "NULL"} {
                fail "eco: no master $master_name"
            }
            lappend added [odb::dbInst_create $block $master [database_name $name]]
        }
        connect {
            lassign $words - name pin net_name
            set net [find_net $net_name]
            [[find_inst $name] findITerm $pin] connect $net
            dict set touched_nets [$net getName] $net
        }
        disconnect {
            lassign $words - name pin
            set term [[find_inst $name] findITerm $pin]
            dict set touched_nets [[$term getNet] getName] [$term getNet]
            $term disconnect
        }
        remove {
            set inst [find_inst [lindex $words 1]]
            foreach term [$inst getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
                    dict set touched_nets [[$term getNet] getName] [$term getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        chain {
            # The new flop follows its twin: it takes the twin's output as
            # its scan input, and the twin's next link takes its output.
            lassign $words - twin_name flop_name
            set twin   [find_inst $twin_name]
            set flop   [find_inst $flop_name]
            set source [[$twin findITerm QN] getNet]
            set output [[$flop findITerm QN] getNet]
            set next   {}
            foreach term [$source getITerms] {
                set master [[$term getInst] getMaster]
                if {([string match SDFH* [$master getName]] && [[$term getMTerm] getName] eq "SI") \
                    || [string match scan_out_*_buffer [[$term getInst] getName]]} {
                    lappend next $term
                }
            }
            if {[llength $next] != 1} {
                fail "eco: the chain link after $twin_name has [llength $next] scan loads"
            }
            set next [lindex $next 0]
            $next disconnect
            $next connect $output
            [$flop findITerm SI] connect $source
            dict set touched_nets [$source getName] $source
            lappend linked [list [$twin getName] [$flop getName]]
        }
        default {
            fail "eco: unread patch line: $line"
        }
    }
}
close $patch

# The copied count against the expected one, before anything is placed
set summary "eco.patch: [llength $added] cells added, [llength $removed] removed, [llength $linked] flops stitched"
puts $summary
if {[llength $added] > $eco_expected_cells} {
    fail "eco: [llength $added] cells copied, more than the $eco_expected_cells expected"
}
foreach inst $added {
    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getNet] eq "NULL"} {
            fail "eco: pin [$inst getName]/[[$term getMTerm] getName] is open"
        }
    }
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# B0's chains are A0's, with each new flop after its twin
set source [open $::env(ECO_CHAINS)]
set lines  [split [string trimright [read $source] \n] \n]
close $source
set chains {}
set current -1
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
    set index [lsearch -exact -index 1 $chains $twin]
    if {$index < 0} {
        fail "eco: twin $twin is on no chain"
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

# Each new cell is drawn to the driver of each of its inputs and to the
# loads of its output, placed cells and new cells alike, over rounds that
# let the new cells settle between their fixed ends. Nets of many pins,
# the clock leaves and scan_en, are left out.
proc net_points {net inst added} {
    set points {}
    foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        if {[$neighbour getPlacementStatus] eq "NONE"} continue
        lappend points [$neighbour getLocation]
    }
    return $points
}
foreach inst $added {
    $inst setPlacementStatus NONE
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > $eco_place_fanout} continue
            if {[$term isOutputSignal]} {
                lappend points {*}[net_points $net $inst $added]
            } else {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [$other getInst] ne $inst \
                        && [[$other getInst] getPlacementStatus] ne "NONE"} {
                        lappend points [[$other getInst] getLocation]
                    }
                }
            }
        }
        if {![llength $points]} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        fail "eco: no place for [$inst getName]"
    }
}

# Slew and capacitance of the new nets are repaired on estimated wires.
# Every other net and cell is held, so B0's logic stays as it is.
estimate_parasitics -placement
foreach inst $added {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set touched_nets [[$term getNet] getName] [$term getNet]
        }
    }
}
set held_nets  {}
set held_insts {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set_dont_use $repair_dont_use
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
repair_electrical
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        lappend added $inst
        puts "eco.repair: added [$inst getName] [[$inst getMaster] getName]"
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        puts "eco.repair: resized [$inst getName] to [[$inst getMaster] getName]"
    }
}
puts "eco.repair: [llength $added] cells added in all"
if {[llength $added] > $eco_cell_limit} {
    fail "eco: [llength $added] cells added, more than the limit of $eco_cell_limit"
}

# Only the new cells are legalized into free sites; every other cell is
# locked for the placer and takes back its status after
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
check_placement -verbose

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Nets of the new cells, the reconnected pins and the swept gates lose
# their wires and are routed again
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}
set rerouted 0
dict for {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $flow_reports/eco.congestion.rpt

detailed_route \
    -output_drc      $flow_reports/eco.drc.rpt \
    -droute_end_iter 64
set antennas [check_antennas -report_file $flow_reports/eco.antenna.rpt]

# ----------------------------------------------------------------------
# Change against B0
# ----------------------------------------------------------------------

set resized 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} continue
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} {
        incr moved
    }
}
set summary [format "eco.change: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted, of %d B0 instances" \
    [llength $added] [llength $removed] $resized $moved $rerouted [dict size $start_master]]
puts $summary
set file [open $flow_reports/eco.rpt w]
puts $file $summary
foreach inst $added {
    puts $file "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $file "removed $name [dict get $start_master $name]"
}
foreach link $linked {
    puts $file "stitched [lindex $link 1] after [lindex $link 0]"
}
close $file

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
report_flag_paths after
report_check_types -max_slew -max_capacitance -violators -digits 1 > $flow_reports/eco.after.electrical.rpt

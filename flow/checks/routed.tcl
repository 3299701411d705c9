# ----------------------------------------------------------------------
# routed.tcl    clock, threshold and B0 checks of a routed level
# ----------------------------------------------------------------------

set level   $env(CHECK_LEVEL)
set mode    $env(CHECK_MODE)
set output  $env(CHECK_OUTPUT)
set view    [expr {[info exists env(CHECK_TILE_NETLIST)] ? "flat" : "level"}]
set b0      [expr {[info exists env(CHECK_BASELINE)] && $env(CHECK_BASELINE) ne ""}]
set misses  0
file mkdir $output

# Memories and tiles by the package's sizes
set file    [open rtl/dpc_pkg.sv]
set package [read $file]
close $file
foreach name {COLUMNS TILES} {
    if {![regexp "localparam int $name\\s*=\\s*(\\d+)" $package -> value]} {
        error "routed: rtl/dpc_pkg.sv holds no $name"
    }
    set constant($name) $value
}
set memory_count [expr {2 * $constant(COLUMNS) + 1}]
set tile_count   $constant(TILES)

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

proc judge {item failed text} {
    if {$failed} {
        miss $item $text
    } else {
        pass $item $text
    }
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Clock pins at SS, the share of SLVT cells and of hold buffers, the
# memories' lead at FF, and the spine registers against each tile's
# own registers
set clock_slew_limit    80.0
set slvt_share_limit    35.0
set hold_share_limit    8.0
set memory_lead         50.0
set memory_lead_margin  10.0
set balance_limit       30.0

# B0's rules, for the counts against its budget. On B0 itself the
# constraints carry B0's hold uncertainty, so any negative hold slack is
# left over.
set b0_slew_limit       90.0
set b0_hold_margin      [expr {$b0 ? 0.0 : 10.0}]
set b0_budget           4.0
set a0_trigger          2.0

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# A level's own view named NAME_SS.lib stands for NAME_FF.lib beside it.
# The memories ship one typical view, read at both corners.
define_corners SS FF
foreach corner {SS FF} libraries {KIT_SLOW_LIB KIT_FAST_LIB} {
    foreach file $env($libraries) {
        read_liberty -corner $corner $file
    }
    foreach file $env(CHECK_LIB) {
        set file [string map [list _SS. _$corner.] $file]
        if {![file exists $file]} {
            error "routed: no $corner view $file"
        }
        read_liberty -corner $corner $file
    }
}

# Flat, the tile's routed netlist defines the module that the top
# instantiates, so the tiles link as logic with their memories inside.
# No LEF is read there, because with one the netlist links flat and the
# tiles' parasitics find no instance to annotate.
if {$view eq "flat"} {
    read_verilog $env(CHECK_TILE_NETLIST)
    read_verilog $env(CHECK_NETLIST)
    link_design $level
    set tiles [get_cells -filter "ref_name == dpc_tile" *]
    if {[llength $tiles] != $tile_count} {
        error "routed: [llength $tiles] tiles linked, not $tile_count"
    }
} else {
    read_lef $env(KIT_TECH_LEF)
    foreach file [concat $env(KIT_CELL_LEF) $env(CHECK_LEF)] {
        read_lef $file
    }
    read_def $env(CHECK_INPUT)
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
}

# Macros are the memories and, at the top on its own, the tiles
proc is_macro {master} {
    expr {![string match *_ASAP7_75t_* $master]}
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The level is extracted from its own layout, as the sign-off command
# does, unless a SPEF of it is named. Flat, each tile copy takes the
# tile's SPEF under its own path. Each corner reads the file itself,
# because one read for both left the tile's fast clock 4.5 ps early.
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    set spef $env(CHECK_SPEF)
    note parasitics "read from $spef"
} else {
    set spef $output/$level.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(KIT_RCX)
    write_spef $spef
    note parasitics "extracted from $env(CHECK_INPUT)"
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
    if {$view eq "flat"} {
        foreach tile $tiles {
            read_spef -corner $corner -path [get_full_name $tile] $env(CHECK_TILE_SPEF)
        }
    }
}

# Outputs that drive nothing, such as a full adder's unused carry, have
# no wire and are left out. Any other driver without parasitics is a miss.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $annotation -> count names partial partial_names]} {
    error "routed: no count of unannotated drivers in:\n$annotation"
}
set drivers [expr {$count > 0 ? [lmap line [split [string trim $names] \n] {string trim $line}] : {}}]
if {[llength $drivers] != $count} {
    error "routed: $count unannotated drivers, [llength $drivers] named"
}
set loaded {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "routed: no pin $name, named as unannotated"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
judge parasitics [expr {[llength $loaded] || $partial > 0}] \
    [format "%d loaded drivers without parasitics, %d in part, %d drive nothing%s" \
         [llength $loaded] $partial [expr {$count - [llength $loaded]}] \
         [expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------

# Middle of the early and late arrival of the rising edge of clk
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "routed: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Larger transition of the two edges at SS
proc slow_slew {pin} {
    with_output_to_variable text [list report_slews -scenes SS -digits 3 $pin]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
        error "routed: no slew at [get_full_name $pin] in: $text"
    }
    expr {max($rise, $fall)}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Registers of clk, with clock gates and macros apart
set registers {}
set macro_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[is_macro $master]} {
        lappend macro_pins $pin
    } elseif {![string match ICG* $master]} {
        lappend registers $pin
    }
}
if {![llength $registers]} {
    error "routed: no register is clocked by clk"
}

# ----------------------------------------------------------------------
# Insertion, skew and balance
# ----------------------------------------------------------------------

if {$mode eq "func"} {
    set scope [expr {$view eq "flat" ? "the top and $tile_count tiles" : "the level"}]
    foreach corner {SS FF} {
        foreach pin $registers {
            set latency($corner,[get_full_name $pin]) [arrival $pin $corner]
        }
        set times [lmap pin $registers {set latency($corner,[get_full_name $pin])}]
        set least [tcl::mathfunc::min {*}$times]
        set most  [tcl::mathfunc::max {*}$times]
        set mean($corner) [mean $times]
        note insertion [format "%s: %d registers of %s, %.1f to %.1f ps, mean %.1f ps" \
                            $corner [llength $times] $scope $least $most $mean($corner)]
        note skew [format "%s: %.1f ps between the earliest and latest register" $corner [expr {$most - $least}]]
    }

    # The memories lead the registers by a planned amount at FF
    if {$level eq "dpc_tile"} {
        if {[llength $macro_pins] != $memory_count} {
            error "routed: [llength $macro_pins] memory clock pins on clk, not $memory_count"
        }
        foreach pin $macro_pins {
            set lead [expr {$mean(FF) - [arrival $pin FF]}]
            judge memory_lead [expr {abs($lead - $memory_lead) > $memory_lead_margin}] \
                [format "%s %.1f ps ahead of the registers at FF, planned %.1f +- %.1f ps" \
                     [get_full_name $pin] $lead $memory_lead $memory_lead_margin]
        }
    }

    # At the top on its own, the tiles are macros whose clk pins end the
    # trunk
    if {$level eq "dpc" && $view eq "level"} {
        if {[llength $macro_pins] != $tile_count} {
            error "routed: [llength $macro_pins] tile clock pins on clk, not $tile_count"
        }
        foreach corner {SS FF} {
            set times [lmap pin $macro_pins {arrival $pin $corner}]
            note tile_pins [format "%s: clk at the tiles' pins %.1f to %.1f ps, registers of the top %.1f ps later" \
                                $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                                [expr {$mean($corner) - [mean $times]}]]
        }
    }

    # Flat, the top's own registers against the registers of each tile
    if {$view eq "flat"} {
        foreach corner {SS FF} {
            set spine {}
            set inside [dict create]
            foreach pin $registers {
                set name [get_full_name $pin]
                if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
                    dict lappend inside $tile $latency($corner,$name)
                } else {
                    lappend spine $latency($corner,$name)
                }
            }
            if {[dict size $inside] != $tile_count || ![llength $spine]} {
                error "routed: registers found in [dict size $inside] tiles and [llength $spine] in the top"
            }
            set spine_mean [mean $spine]
            set worst 0.0
            set tile_means {}
            dict for {tile times} $inside {
                set difference [expr {$spine_mean - [mean $times]}]
                lappend tile_means [mean $times]
                if {abs($difference) >= abs($worst)} {
                    set worst      $difference
                    set worst_tile $tile
                }
            }
            note tiles [format "%s: mean of each tile's registers %.1f to %.1f ps" $corner \
                            [tcl::mathfunc::min {*}$tile_means] [tcl::mathfunc::max {*}$tile_means]]
            judge balance [expr {abs($worst) > $balance_limit}] \
                [format "%s: %d top registers at %.1f ps, %+.1f ps from the registers of %s, limit %.1f ps" \
                     $corner [llength $spine] $spine_mean $worst $worst_tile $balance_limit]
        }
    }

    # Every clock pin of a register, clock gate or macro, of any clock
    set worst 0.0
    set worst_pin {}
    set clock_pins [all_registers -clock_pins]
    foreach pin $clock_pins {
        set slew [slow_slew $pin]
        if {$slew > $worst} {
            set worst     $slew
            set worst_pin [get_full_name $pin]
        }
    }
    judge clock_slew [expr {$worst > $clock_slew_limit}] \
        [format "%.1f ps at %s, worst of %d clock pins, limit %.1f ps at SS" \
             $worst $worst_pin [llength $clock_pins] $clock_slew_limit]
}

# ----------------------------------------------------------------------
# Accumulator loop
# ----------------------------------------------------------------------

# Worst setup path at SS from a register of one of each column's two
# loops back into the same loop: the carry-save pair through alignment
# and compression, and the running exponent through the compare. The
# patterns follow the routed netlist's names, so a pattern that matches
# no register is a miss.
if {$mode eq "func" && ($level eq "dpc_tile" || $view eq "flat")} {
    foreach {loop pattern} {
        carry-save {u_accumulator\.(sum|carry_high)\[\d+\]\$}
        exponent   {u_exponent\.(exponent\[\d+\]|empty)\$}
    } {
        set members {}
        foreach pin $registers {
            if {[regexp $pattern [get_full_name $pin]]} {
                lappend members [$pin instance]
            }
        }
        if {![llength $members]} {
            miss loop "$loop: no register of clk matches $pattern"
            continue
        }
        set path [lindex [find_timing_paths -from $members -to $members -path_delay max -scenes SS \
                              -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            miss loop "$loop: no path among its [llength $members] registers"
            continue
        }
        note loop [format "%s: %.1f ps setup slack at SS over %d registers, %s to %s" \
                       $loop [get_property $path slack] [llength $members] \
                       [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ----------------------------------------------------------------------
# Changes against A0
# ----------------------------------------------------------------------

# B0 is compared by instance name with the A0 layout that it was made
# from. Fill, decap and taps are left out on both sides, because the ECO
# refills the rows. Each instance counts once, as added, resized (other
# master), moved (other location or orientation) or removed, and the
# touched share is taken of A0's count.
if {$view eq "level" && $b0 && $mode eq "func"} {
    set database [odb::dbDatabase_create]
    odb::read_lef $database $env(KIT_TECH_LEF)
    foreach file [concat $env(KIT_CELL_LEF) $env(CHECK_BASELINE_LEF)] {
        odb::read_lef $database $file
    }
    if {![file exists $env(CHECK_BASELINE)] || [odb::read_def [$database getTech] $env(CHECK_BASELINE)] eq "NULL"} {
        error "routed: no A0 layout $env(CHECK_BASELINE)"
    }
    note changes "against $env(CHECK_BASELINE)"

    proc placed_instances {block} {
        set found [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
            dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        return $found
    }
    set a0_instances [placed_instances [[$database getChip] getBlock]]
    set b0_instances [placed_instances $block]
    if {![dict size $a0_instances]} {
        error "routed: no instance in $env(CHECK_BASELINE)"
    }

    foreach kind {added resized moved removed} {
        set changed($kind) {}
    }
    dict for {name place} $b0_instances {
        if {![dict exists $a0_instances $name]} {
            lappend changed(added) $name
        } elseif {[lindex $place 0] ne [lindex [dict get $a0_instances $name] 0]} {
            lappend changed(resized) $name
        } elseif {$place ne [dict get $a0_instances $name]} {
            lappend changed(moved) $name
        }
    }
    dict for {name place} $a0_instances {
        if {![dict exists $b0_instances $name]} {
            lappend changed(removed) $name
        }
    }

    set touched 0
    foreach kind {added resized moved removed} {
        incr touched [llength $changed($kind)]
        note changes [format "%-8s %6d%s" $kind [llength $changed($kind)] \
                          [expr {[llength $changed($kind)] ? ", first [lindex $changed($kind) 0]" : ""}]]
    }
    set share [expr {100.0 * $touched / [dict size $a0_instances]}]
    judge touched [expr {$share > $b0_budget}] \
        [format "%d of %d instances of A0, %.2f%%, limit %.1f%%" $touched [dict size $a0_instances] $share $b0_budget]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Standard cells are every instance but macros, fill and decap (spacers)
# and taps. The cell area of the hold share counts taps in, as the
# utilization does. The hold repair names its buffers holdN. On B0 every
# buffer or delay cell that A0 lacks is counted as well, whatever its
# name, because the ECO's repair may name its cells otherwise. One on a
# clock net counts too, because B0 keeps A0's clock tree and adds no
# clock buffer.
proc on_clock_net {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

if {$view eq "level"} {
    set cells      0
    set slvt_cells 0
    set instances  0
    set cell_area  0.0
    foreach kind {named added clock} {
        set hold_area($kind)  0.0
        set hold_count($kind) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        if {[$master isBlock] || $type eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        set cell_area [expr {$cell_area + $area}]
        incr instances
        set kind {}
        if {[info exists a0_instances] && ![dict exists $a0_instances [$inst getName]]
            && [regexp {^(BUF|HB)} [$master getName]]} {
            set kind [expr {[on_clock_net $inst] ? "clock" : "added"}]
        } elseif {[regexp {^hold\d+$} [$inst getName]]} {
            set kind named
        }
        if {$kind ne ""} {
            set hold_area($kind) [expr {$hold_area($kind) + $area}]
            incr hold_count($kind)
        }
        if {$type eq "CORE_WELLTAP"} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            error "routed: no threshold flavour in [$master getName]"
        }
        incr cells
        if {$flavour eq "SL"} {
            incr slvt_cells
        }
    }

    if {$mode eq "func"} {
        set share [expr {100.0 * $slvt_cells / $cells}]
        judge slvt_share [expr {$share > $slvt_share_limit}] \
            [format "%d of %d standard cells, %.2f%%, limit %.1f%%" $slvt_cells $cells $share $slvt_share_limit]

        if {$b0} {
            note hold_buffers [format "%d named holdN from A0, %.1f um2; %d buffers and delay cells new in B0, %.1f um2" \
                                   $hold_count(named) $hold_area(named) \
                                   [expr {$hold_count(added) + $hold_count(clock)}] \
                                   [expr {$hold_area(added) + $hold_area(clock)}]]
            note hold_buffers [format "%d of the new ones on clock nets, %.1f um2" $hold_count(clock) $hold_area(clock)]
        }
        set count [expr {$hold_count(named) + $hold_count(added) + $hold_count(clock)}]
        set area  [expr {$hold_area(named) + $hold_area(added) + $hold_area(clock)}]
        set share [expr {100 * $area / $cell_area}]
        judge hold_buffers [expr {$share > $hold_share_limit}] \
            [format "%d buffers, %.1f of %.1f um2, %.2f%%, limit %.1f%%" \
                 $count $area $cell_area $share $hold_share_limit]
    }
}

# ----------------------------------------------------------------------
# Counts for B0
# ----------------------------------------------------------------------

# Nets with a pin over B0's slew limit at SS, and endpoints whose hold
# slack is under B0's margin at either corner, in this mode. Each mode's
# list is kept, and the modes named in CHECK_B0_MERGE are joined to it.
if {$view eq "level"} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [slow_slew $pin] > $b0_slew_limit} {
            lappend found "net [get_full_name $net]"
        }
    }
    set paths [find_timing_paths -path_delay min -scenes {SS FF} -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $b0_hold_margin]
    foreach path $paths {
        lappend found "end [get_full_name [get_property $path endpoint]]"
    }
    set found [lsort -unique $found]
    set file [open $output/b0.$mode.txt w]
    puts $file [join $found \n]
    close $file

    proc b0_counts {found} {
        list [llength [lsearch -all $found "net *"]] [llength [lsearch -all $found "end *"]]
    }
    lassign [b0_counts $found] nets ends
    note b0 [format "%s: %d nets over %.0f ps at SS, %d hold endpoints under %.0f ps" \
                 $mode $nets $b0_slew_limit $ends $b0_hold_margin]

    if {[info exists env(CHECK_B0_MERGE)] && $env(CHECK_B0_MERGE) ne ""} {
        set modes [concat $env(CHECK_B0_MERGE) $mode]
        foreach other $env(CHECK_B0_MERGE) {
            set file [open $output/b0.$other.txt]
            lappend found {*}[split [string trim [read $file]] \n]
            close $file
        }
        set found [lsort -unique $found]
        lassign [b0_counts $found] nets ends
        set text [format "%s: %d nets and %d endpoints, %.2f%% of %d instances" \
                      [join $modes " and "] $nets $ends [expr {100.0 * ($nets + $ends) / $instances}] $instances]
        if {$b0} {
            note b0 "$text, left over in B0"
        } else {
            note b0 [format "%s, B0 budget %.0f%%, A0 trigger %.0f%%" $text $b0_budget $a0_trigger]
        }
    }
}

puts [format "%s%s %s %s: %s" $level [expr {$b0 ? "_b0" : ""}] $view $mode \
          [expr {$misses ? "$misses misses" : "every target met"}]]
exit [expr {$misses ? 1 : 0}]

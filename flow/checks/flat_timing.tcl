# ----------------------------------------------------------------------
# flat_timing.tcl    top and routed tiles timed flat in one mode
# ----------------------------------------------------------------------

set mode    $env(CHECK_MODE)
set reports $env(CHECK_REPORTS)
set misses  0
file mkdir $reports
file delete -force $reports/flat_timing.$mode.rpt

proc miss {item text} {
    global misses
    incr misses
    puts [format "miss  %-16s %s" $item $text]
}

proc pass {item text} {
    puts [format "pass  %-16s %s" $item $text]
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The memories inside the tiles have a typical view only, which serves
# both corners under the constraints' doubled derate.
define_corners SS FF
foreach corner {SS FF} libraries {KIT_SLOW_LIB KIT_FAST_LIB} {
    foreach file [concat $env($libraries) $env(CHECK_LIB)] {
        read_liberty -corner $corner $file
    }
}

# The tile's routed netlist defines the module that the top instantiates,
# so the tiles link as logic, not as their timing view.
read_verilog $env(CHECK_TILE_NETLIST)
read_verilog $env(CHECK_NETLIST)
link_design dpc

set tiles [get_cells -filter "ref_name == dpc_tile" *]
if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] tiles linked, not 8"
}

# A cell that links as an empty box drops every path through it, so one
# with connected pins is a miss. Fill and taps have none.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]
        && [llength [get_pins -quiet -of_objects $cell]]} {
        lappend boxes [get_full_name $cell]
    }
}
if {[llength $boxes]} {
    miss models "[llength $boxes] cells with pins and no timing model, first [lindex $boxes 0]"
} else {
    pass models "every connected cell of the top and [llength $tiles] tiles has a timing model"
}

set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The top's own, then the tile's at each copy
read_spef $env(CHECK_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $env(CHECK_TILE_SPEF)
}

# Outputs that drive nothing, such as a full adder's unused carry, have
# no wire to annotate and are left out. A driver annotated in part is a
# miss whatever it drives.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
          $annotation -> count names partial partial_names]} {
    error "flat timing: no count of unannotated drivers in:\n$annotation"
}
set drivers [lmap line [split [string trim $names] \n] {string trim $line}]
if {$count > 0 && [llength $drivers] != $count} {
    error "flat timing: $count unannotated drivers, [llength $drivers] named"
}
set loaded {}
foreach name [expr {$count > 0 ? $drivers : {}}] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads]} {
        lappend loaded $name
    }
}
if {[llength $loaded] || $partial > 0} {
    miss parasitics "[llength $loaded] loaded drivers without parasitics, $partial in part, first\
                     [lindex [concat $loaded [string trim $partial_names]] 0]"
} else {
    pass parasitics "every loaded driver annotated, top and [llength $tiles] tiles ($count drive nothing)"
}

# ----------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------

# Where a path starts and ends: in a tile, in the spine, or across the
# edge of a tile
proc place_of {pin} {
    expr {[string match u_tile_* [get_full_name $pin]] ? "tile" : "spine"}
}

proc path_places {path} {
    set from [place_of [get_property $path startpoint]]
    set to   [place_of [get_property $path endpoint]]
    expr {$from eq $to ? $from : "$from to $to"}
}

foreach scene {SS FF} {
    foreach check {setup hold} delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            miss "$mode $scene $check" "no path is timed"
            continue
        }
        set slack  [get_property $path slack]
        set total  [sta::total_negative_slack -$delay -scene $scene]
        set text   [format "WNS %.1f ps, TNS %.1f ps, %s, %s to %s" $slack $total [path_places $path] \
                        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            miss "$mode $scene $check" $text
        } else {
            pass "$mode $scene $check" $text
        }
        report_checks -path_delay $delay -scenes $scene -group_path_count 20 -format end \
            >> $reports/flat_timing.$mode.rpt
        report_checks -path_delay $delay -scenes $scene -fields {slew cap fanout} -digits 1 \
            >> $reports/flat_timing.$mode.rpt
    }
}

# ----------------------------------------------------------------------
# Clock at the tile ports
# ----------------------------------------------------------------------

# Only flat timing sees the tiles' registers beside the spine's. The
# spine registers that drive a tile input or take a tile output must see
# the clock within clock_skew_limit of the registers inside the tiles,
# and every clock pin stays under clock_slew_limit at SS.
set clock_skew_limit 30.0
set clock_slew_limit 80.0
set tile_sample      25

proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "flat timing: no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc on_clk {pins} {
    lmap pin $pins {
        set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
        expr {"clk" in $clocks ? $pin : [continue]}
    }
}

# The tiles' ports are pins of the hierarchy, so the search starts from
# their nets, which stand for the nets' drivers and loads.
set input_nets  [get_nets -of_objects [get_pins -of_objects $tiles -filter "direction == input"]]
set output_nets [get_nets -of_objects [get_pins -of_objects $tiles -filter "direction == output"]]
set port_registers {}
foreach register [concat [get_fanin -to $input_nets -startpoints_only -only_cells -flat] \
                         [get_fanout -from $output_nets -endpoints_only -only_cells -flat]] {
    if {![string match u_tile_* [get_full_name $register]]} {
        lappend port_registers {*}[get_pins -quiet -of_objects $register -filter "is_register_clock"]
    }
}
set port_registers [on_clk [lsort -unique $port_registers]]
if {![llength $port_registers]} {
    error "flat timing: no spine register at a tile port"
}

foreach scene {SS FF} {
    set spine [mean [lmap pin $port_registers {arrival $pin $scene}]]
    set worst 0.0
    foreach tile $tiles {
        set pins [on_clk [get_pins -of_objects [get_cells [get_full_name $tile]/*] -filter "is_register_clock"]]
        set sample [lmap {pin} $pins {expr {[incr count] % $tile_sample ? [continue] : $pin}}]
        set inside [mean [lmap pin $sample {arrival $pin $scene}]]
        if {abs($spine - $inside) > abs($worst)} {
            set worst [expr {$spine - $inside}]
            set worst_tile [get_full_name $tile]
        }
    }
    set text [format "%d spine registers at %.1f ps, %.1f ps from the registers of %s, limit %.1f ps" \
                  [llength $port_registers] $spine $worst $worst_tile $clock_skew_limit]
    if {abs($worst) > $clock_skew_limit} {
        miss "clock $scene" $text
    } else {
        pass "clock $scene" $text
    }
}

set worst 0.0
foreach pin [all_registers -clock_pins] {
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

if {$misses > 0} {
    puts "flat timing $mode: $misses misses"
    exit 1
}
puts "flat timing $mode: every check passes"

# ----------------------------------------------------------------------
# spares.tcl    spare cells of a level against their contract
# ----------------------------------------------------------------------

set level  $env(CHECK_LEVEL)
set output $env(CHECK_OUTPUT)
set misses 0
file mkdir $output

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

proc first {names} {
    expr {[llength $names] ? ", first [lindex $names 0]" : ""}
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Shares are taken of the start, instances without fill and taps and
# standard-cell area without fill and taps. Reach is Manhattan, between
# cell centres.
set count_limit    2.0
set area_limit     1.5
set reach_limit    25.0

if {[string match dpc_tile* $level]} {
    set prefix         t
    set ungated_least  3
    set ring_spares    0
} else {
    set prefix         s
    set ungated_least  0
    set ring_spares    2
}

# Kinds and their masters. A flop's kind says whether its leaf is gated.
set masters {
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    inv    INVx1_ASAP7_75t_R
    aoi22  AOI22xp5_ASAP7_75t_R
    oai22  OAI22xp5_ASAP7_75t_R
    xnor2  XNOR2xp5_ASAP7_75t_R
    buf    BUFx4_ASAP7_75t_R
    flop   SDFHx1_ASAP7_75t_R
    gflop  SDFHx1_ASAP7_75t_R
    tiehi  TIEHIx1_ASAP7_75t_R
    tielo  TIELOx1_ASAP7_75t_R
    link   BUFx4_ASAP7_75t_R
}
set gate_kinds  {nand2 nor2 inv aoi22 oai22 xnor2 buf}
set flop_kinds  {flop gflop}
set reach_kinds [concat $gate_kinds flop]

# Pins of a spare flop that are not tied
set flop_pins {CLK SE SI}

# A link is a repeater on a spare flop's scan link, where the flop stands
# far from its chain neighbours: no spare, but counted with them
set link_kinds {link}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The FF corner only, for the clock arrivals. A level's own view named
# NAME_SS.lib is read as NAME_FF.lib beside it; the memories ship one
# typical view.
foreach file $env(KIT_FAST_LIB) {
    read_liberty $file
}
foreach file $env(CHECK_LIB) {
    set file [string map {_SS. _FF.} $file]
    if {![file exists $file]} {
        error "spares: no FF view $file"
    }
    read_liberty $file
}

read_lef $env(KIT_TECH_LEF)
foreach file [concat $env(KIT_CELL_LEF) $env(CHECK_LEF)] {
    read_lef $file
}
read_def $env(CHECK_INPUT)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The start goes into a database of its own
proc read_start {def lefs} {
    if {![file exists $def]} {
        error "spares: no start layout $def"
    }
    set database [odb::dbDatabase_create]
    odb::read_lef $database $::env(KIT_TECH_LEF)
    foreach file [concat $::env(KIT_CELL_LEF) $lefs] {
        odb::read_lef $database $file
    }
    if {[odb::read_def [$database getTech] $def] eq "NULL"} {
        error "spares: $def could not be read"
    }
    [$database getChip] getBlock
}
set start [read_start $env(CHECK_START) $env(CHECK_START_LEF)]
puts "spares: $env(CHECK_INPUT) against the start $env(CHECK_START)"

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

proc is_standard {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc area_of {master} {
    global micron
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

proc centre {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# The start's instances (fill and taps aside, macros and tiles in) and
# standard-cell area
set start_count 0
set start_area  0.0
foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr start_count
    if {![$master isBlock]} {
        set start_area [expr {$start_area + [area_of $master]}]
    }
}
if {!$start_count} {
    error "spares: no instance in $env(CHECK_START)"
}

set spares {}
set cells  {}
set level_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard $master]} continue
    set level_area [expr {$level_area + [area_of $master]}]
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------
# Count and area
# ----------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
}
set limit [expr {int(floor($start_count * $count_limit / 100.0 + 1e-9))}]
judge count [expr {![llength $spares] || [llength $spares] > $limit}] \
    [format "%d spares, %.2f%% of the start's %d instances, limit %.1f%% (%d)" \
         [llength $spares] [expr {100.0 * [llength $spares] / $start_count}] $start_count $count_limit $limit]
judge area [expr {![llength $spares] || $spare_area > $start_area * $area_limit / 100.0}] \
    [format "%.1f um2 of spares, %.2f%% of the start's %.1f um2 of standard cells, limit %.1f%%" \
         $spare_area [expr {100.0 * $spare_area / $start_area}] $start_area $area_limit]
note area [format "%.1f um2 of standard cells in the level, spares %.2f%% of it" \
               $level_area [expr {100.0 * $spare_area / $level_area}]]

# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------

# spare_<cluster>_<kind>_<n>, n from 1 without a gap in each cluster and
# kind, each of its kind's master
set wrong   {}
set numbers [dict create]
set kind_of [dict create]
foreach inst $spares {
    set name [$inst getName]
    set kinds [join [dict keys $masters] |]
    if {![regexp "^spare_(${prefix}\\d\\d)_($kinds)_(\\d+)\$" $name -> cluster kind number]
        || [string match 0* $number]} {
        lappend wrong "$name is not spare_${prefix}NN_KIND_N"
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
        lappend wrong "$name is [[$inst getMaster] getName], not [dict get $masters $kind]"
        continue
    }
    dict lappend numbers $cluster $kind $number
    dict set kind_of $name [list $cluster $kind]
}

set clusters [lsort [dict keys $numbers]]
foreach cluster $clusters {
    set found [dict create]
    foreach {kind number} [dict get $numbers $cluster] {
        dict lappend found $kind $number
    }
    foreach kind {tiehi tielo} {
        if {![dict exists $found $kind] || [dict get $found $kind] ne "1"} {
            lappend wrong "$cluster has [expr {[dict exists $found $kind] ? [llength [dict get $found $kind]] : 0}] $kind, not exactly ${kind}_1"
        }
    }
    foreach kind $gate_kinds {
        if {![dict exists $found $kind]} {
            lappend wrong "$cluster has no $kind"
        }
    }
    if {![dict exists $found flop] && ![dict exists $found gflop]} {
        lappend wrong "$cluster has no flop"
    }
    dict for {kind list} $found {
        set list [lsort -integer $list]
        set expected {}
        for {set number 1} {$number <= [llength $list]} {incr number} {
            lappend expected $number
        }
        if {$list ne $expected} {
            lappend wrong "$cluster $kind numbered [join $list {, }], not 1 to [llength $list]"
        }
    }
}
judge names [expr {[llength $wrong] || ![llength $clusters]}] \
    "[llength $clusters] clusters, [llength $wrong] faults[first $wrong]"

# Spares that a metal-only change has taken (CHECK_USED, their names).
# Their inputs leave the ties and their outputs take loads, so the tie
# item holds them only to no floating input, and the output item passes
# them by. Without the option every spare is held to both items.
set used {}
if {[info exists env(CHECK_USED)]} {
    set used $env(CHECK_USED)
    set wrong_used {}
    foreach name $used {
        if {![dict exists $kind_of $name]} {
            lappend wrong_used "$name is no spare of the level"
        } elseif {[lindex [dict get $kind_of $name] 1] ni [concat $gate_kinds $flop_kinds]} {
            lappend wrong_used "$name is a [lindex [dict get $kind_of $name] 1], not a spare that can be taken"
        }
    }
    judge used [llength $wrong_used] \
        "[llength $used] spares taken by the change, held to no floating input only[first $wrong_used]"
}

set loose {}
foreach inst $spares {
    if {![$inst isFixed]} {
        lappend loose [$inst getName]
    }
}
judge fixed [llength $loose] "[expr {[llength $spares] - [llength $loose]}] of [llength $spares] spares fixed[first $loose]"

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

# Spares by kind in square bins as wide as the reach, so that a spare in
# reach of a cell lies in the cell's bin or one of the eight around it.
# Both flop kinds count as one.
proc bin {value} {
    expr {int(floor($value / $::reach_limit))}
}

foreach inst $spares {
    if {![dict exists $kind_of [$inst getName]]} continue
    set kind [lindex [dict get $kind_of [$inst getName]] 1]
    if {$kind eq "gflop"} {
        set kind flop
    }
    lassign [centre $inst] x y
    lappend bins($kind,[bin $x],[bin $y]) $x $y
    lappend every($kind) $x $y
}

# Distance to the nearest spare of a kind, for cells out of reach
proc nearest_of {kind x y} {
    set nearest Inf
    if {[info exists ::every($kind)]} {
        foreach {sx sy} $::every($kind) {
            set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
        }
    }
    return $nearest
}

set unreached [dict create]
foreach kind $reach_kinds {
    dict set unreached $kind {}
    set worst($kind)    0.0
    set farthest($kind) 0.0
}
foreach inst $cells {
    lassign [centre $inst] x y
    set column [bin $x]
    set row    [bin $y]
    foreach kind $reach_kinds {
        set nearest Inf
        for {set i -1} {$i <= 1} {incr i} {
            for {set j -1} {$j <= 1} {incr j} {
                if {![info exists bins($kind,[expr {$column + $i}],[expr {$row + $j}])]} continue
                foreach {sx sy} $bins($kind,[expr {$column + $i}],[expr {$row + $j}]) {
                    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
            }
        }
        if {$nearest > $reach_limit} {
            set nearest [nearest_of $kind $x $y]
            set farthest($kind) [expr {max($farthest($kind), $nearest)}]
            dict lappend unreached $kind [format "%s at (%.1f, %.1f) %.1f um away" [$inst getName] $x $y $nearest]
        } elseif {$nearest > $worst($kind)} {
            set worst($kind) $nearest
        }
    }
}
foreach kind $reach_kinds {
    set out [dict get $unreached $kind]
    judge reach [llength $out] [format "%-5s %d of %d cells beyond %.0f um (farthest %.1f um), farthest in reach %.1f um%s" \
                                    $kind [llength $out] [llength $cells] $reach_limit $farthest($kind) $worst($kind) [first $out]]
}

# ----------------------------------------------------------------------
# Ties and unloaded outputs
# ----------------------------------------------------------------------

proc is_signal {iterm} {
    expr {[$iterm getSigType] ni {POWER GROUND}}
}

# Input pins and output ports that a net drives, each as {pin ITERM}
# or {port BTERM}
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every input on its own cluster's tie net, a flop's CLK, SE and SI aside
set floating {}
set untied   {}
set tied     0
foreach inst $spares {
    if {![dict exists $kind_of [$inst getName]]} continue
    lassign [dict get $kind_of [$inst getName]] cluster kind
    set taken [expr {[$inst getName] in $used}]
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind in $flop_kinds && $pin in $flop_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend floating [pin_name $iterm]
            continue
        }
        if {$kind in $link_kinds || $taken} continue
        set source [driver $net]
        if {$source eq "NULL" || [[$source getInst] getName] ni [list spare_${cluster}_tiehi_1 spare_${cluster}_tielo_1]} {
            lappend untied "[pin_name $iterm] on [$net getName]"
            continue
        }
        incr tied
    }
}
judge ties [expr {[llength $floating] || [llength $untied]}] \
    "$tied inputs on their cluster's ties, [llength $floating] floating[first $floating], [llength $untied] elsewhere[first $untied]"

# Every output unloaded, but a tie's, which holds only its own cluster's
# spare inputs, and a flop's, which is checked with its chain
set loaded {}
set outputs 0
foreach inst $spares {
    if {![dict exists $kind_of [$inst getName]] || [$inst getName] in $used} continue
    lassign [dict get $kind_of [$inst getName]] cluster kind
    if {$kind in $flop_kinds || $kind in $link_kinds} continue
    foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || ![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach found [loads $net] {
            lassign $found type load
            if {$type eq "port"} {
                lappend loaded "[pin_name $iterm] drives port [$load getName]"
                continue
            }
            set name [[$load getInst] getName]
            if {$kind in {tiehi tielo} && [string match spare_${cluster}_* $name]
                && !([lindex [dict get $kind_of $name] 1] in $flop_kinds && [[$load getMTerm] getName] in $flop_pins)} {
                continue
            }
            lappend loaded "[pin_name $iterm] drives [pin_name $load]"
        }
    }
}
judge outputs [llength $loaded] \
    "$outputs outputs of gates and ties, [llength $loaded] loaded out of contract[first $loaded]"

# ----------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------

# The start's scan flop nearest to an instance, by Manhattan distance
# between their origins
proc nearest_start_flop {inst} {
    lassign [$inst getLocation] x y
    set nearest NULL
    set nearest_distance 1e18
    foreach other [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$other getName]] || ![is_scan_flop [$other getMaster]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $other
        }
    }
    return $nearest
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_repeater {master} {
    if {![$master isCore] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Where a scan output goes: a scan input of a flop, a tile's scan input
# or a scan_out port, seen through repeaters
proc scan_target {net} {
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set found [loads $net]
        if {[llength $found] != 1} { return "" }
        lassign [lindex $found 0] type load
        if {$type eq "port"} {
            return [expr {[string match scan_out* [$load getName]] ? [list port [$load getName]] : ""}]
        }
        set inst   [$load getInst]
        set master [$inst getMaster]
        set pin    [[$load getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            return [list flop $inst]
        }
        if {[$master isBlock] && [string match scan_in* $pin]} {
            return [list tile $inst]
        }
        if {![is_repeater $master]} { return "" }
        set net [output_net $inst]
    }
    return ""
}

# A taken flop's output also drives logic, so of its loads exactly one
# must go on along the chain
proc used_scan_target {net} {
    set found {}
    foreach load [loads $net] {
        lassign $load type term
        if {$type eq "port"} {
            if {[string match scan_out* [$term getName]]} {
                lappend found [list port [$term getName]]
            }
            continue
        }
        set inst [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {[is_scan_flop [$inst getMaster]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list tile $inst]
        } elseif {[regexp {^spare_[a-z]\d\d_link_\d+$} [$inst getName]]} {
            set target [scan_target [output_net $inst]]
            if {$target ne ""} {
                lappend found $target
            }
        }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# The input port behind a net, through repeaters
proc driving_port {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_repeater [[$source getInst] getMaster]]} { return "" }
        set net [input_net [$source getInst]]
    }
    return ""
}

# A leaf is gated where a clock gate stands between it and its port
proc gated {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} { return 0 }
        set source [driver $net]
        if {$source eq "NULL"} { return 0 }
        set inst [$source getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
    }
    return 0
}

# A leaf whose every sink is a clock pin of a scan flop of the level's
# registers: no memory, tile, clock gate or synchronizer
proc leaf_faults {net} {
    set faults {}
    if {![string match clknet_leaf_* [$net getName]]} {
        lappend faults "not a leaf of the tree"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match SDFH* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
            lappend faults "sink [pin_name $iterm] of $master"
        } elseif {[string match -nocase *sync* [$inst getName]]} {
            lappend faults "sink [pin_name $iterm] of a synchronizer"
        }
    }
    return $faults
}

set flops {}
foreach inst $spares {
    if {[dict exists $kind_of [$inst getName]] && [lindex [dict get $kind_of [$inst getName]] 1] in $flop_kinds} {
        lappend flops $inst
    }
}

set chain_faults  {}
set enable_faults {}
set leaf_faults   {}
set gate_faults   {}
set leaf_users    [dict create]
set ungated       0
set ring          {}
set neighbours    [dict create]
foreach inst $flops {
    set name [$inst getName]
    set kind [lindex [dict get $kind_of $name] 1]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        lappend leaf_faults "$name has no clock"
        continue
    }
    set leaf [$clock_net getName]
    dict lappend leaf_users $leaf $name

    # Leaf and gating
    set faults [leaf_faults $clock_net]
    if {[llength $faults]} {
        lappend leaf_faults "$name on $leaf: [lindex $faults 0]"
    }
    set behind_gate [gated $clock_net]
    if {($kind eq "gflop") != $behind_gate} {
        lappend gate_faults "$name on [expr {$behind_gate ? "gated" : "ungated"}] $leaf"
    } elseif {!$behind_gate} {
        incr ungated
    }
    if {[string match *ring_clk $leaf]} {
        lappend ring $name
    }

    # Chain: after a flop of its own leaf, into exactly one scan input
    set before NULL
    set far 0
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL" && [driver $si_net] ne "NULL"} {
        set before [[driver $si_net] getInst]
        if {[dict exists $kind_of [$before getName]] && [lindex [dict get $kind_of [$before getName]] 1] in $link_kinds} {
            set far 1
            set link_input [input_net $before]
            set before [expr {$link_input ne "NULL" && [driver $link_input] ne "NULL" ? [[driver $link_input] getInst] : "NULL"}]
        }
    }
    if {$before eq "NULL" || ![is_scan_flop [$before getMaster]]} {
        lappend chain_faults "$name SI is not driven by a scan flop[expr {$before eq "NULL" ? "" : ", but by [$before getName]"}]"
        set before NULL
    } elseif {[[$before findITerm CLK] getNet] ne $clock_net} {
        lappend chain_faults "$name follows [$before getName] of another leaf"
    }
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
        set after ""
    } elseif {$name in $used} {
        set after [used_scan_target $qn_net]
    } else {
        set after [scan_target $qn_net]
    }
    if {$after eq ""} {
        lappend chain_faults "$name QN feeds no single scan input"
    }
    dict set neighbours $name [list $before [expr {[lindex $after 0] eq "flop" ? [lindex $after 1] : "NULL"}]]

    # Scan enable, from the scan_en port: its neighbour's, or, where a
    # link repeater carries its scan input, the nearest start flop's
    set enable_net [[$inst findITerm SE] getNet]
    set allowed {}
    if {$before ne "NULL"} {
        lappend allowed [[$before findITerm SE] getNet]
    }
    if {$far} {
        lappend allowed [[[nearest_start_flop $inst] findITerm SE] getNet]
    }
    if {$enable_net eq "NULL" || [driving_port $enable_net] ne "scan_en"} {
        lappend enable_faults "$name SE is not on a scan enable net"
    } elseif {[llength $allowed] && $enable_net ni $allowed} {
        lappend enable_faults "$name SE on [$enable_net getName], neither its neighbour's nor the nearest flop's"
    }
}

dict for {leaf names} $leaf_users {
    if {[llength $names] > 1} {
        lappend leaf_faults "[llength $names] spares on $leaf: [join $names {, }]"
    }
}

judge flops [expr {![llength $flops]}] "[llength $flops] spare flops on [dict size $leaf_users] leaves"
judge leaves [llength $leaf_faults] "[llength $leaf_faults] faults[first $leaf_faults]"
judge gating [llength $gate_faults] "[llength $gate_faults] flops whose kind differs from their leaf[first $gate_faults]"
judge ungated [expr {$ungated < $ungated_least}] "$ungated spare flops on ungated leaves, at least $ungated_least"
judge chain [llength $chain_faults] "[llength $chain_faults] faults[first $chain_faults]"

# Each link repeater takes a flop's QN and drives one scan input alone
set link_faults {}
set links 0
foreach inst $spares {
    if {![dict exists $kind_of [$inst getName]] || [lindex [dict get $kind_of [$inst getName]] 1] ni $link_kinds} continue
    incr links
    set link_in     [input_net $inst]
    set link_source [expr {$link_in eq "NULL" ? "NULL" : [driver $link_in]}]
    if {$link_source eq "NULL" || ![is_scan_flop [[$link_source getInst] getMaster]] || [[$link_source getMTerm] getName] ne "QN"} {
        lappend link_faults "[$inst getName] is not driven by a flop's QN"
    }
    set link_out   [output_net $inst]
    set link_loads [expr {$link_out eq "NULL" ? {} : [loads $link_out]}]
    if {[llength $link_loads] != 1 || [lindex $link_loads 0 0] eq "port" || [[[lindex $link_loads 0 1] getMTerm] getName] ne "SI"} {
        lappend link_faults "[$inst getName] does not drive exactly one scan input"
    }
}
judge links [llength $link_faults] "$links link repeaters, [llength $link_faults] faults[first $link_faults]"
judge scan_enable [llength $enable_faults] "[llength $enable_faults] faults[first $enable_faults]"
if {$ring_spares} {
    judge ring [expr {[llength $ring] != $ring_spares}] \
        "[llength $ring] spare flops on ring_clk leaves ([join $ring {, }]), planned $ring_spares on as many leaves"
}

# ----------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------

# Extracted from the level's own layout, unless a SPEF of it is named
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
read_spef $spef

set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Middle of the early and late arrival of the rising edge at FF
proc arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "spares: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "spares: [llength $clocks] clocks at [get_full_name $pin]"
    }
    get_name [lindex $clocks 0]
}

# Each clock's registers without clock gates and macros, and the spread
# of their arrivals
proc register_skew {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} continue
        lappend times [arrival $pin $clock]
    }
    if {![llength $times]} {
        error "spares: no register is clocked by $clock"
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

set skew_faults {}
set widest      0.0
foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $neighbours $name]} continue
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend skew_faults "$name has no timed clock pin"
        continue
    }
    set clock [clock_of $pin]
    if {![info exists spread($clock)]} {
        lassign [register_skew $clock] least most count
        set spread($clock) [expr {$most - $least}]
        note skew [format "%s: %d registers at FF, %.1f to %.1f ps, skew %.1f ps" $clock $count $least $most $spread($clock)]
    }
    set own [arrival $pin $clock]
    foreach neighbour [dict get $neighbours $name] {
        if {$neighbour eq "NULL"} continue
        set other [sta::find_pin [$neighbour getName]/CLK]
        if {$other eq "NULL" || $other eq ""} {
            lappend skew_faults "[$neighbour getName] has no timed clock pin"
            continue
        }
        set difference [expr {abs($own - [arrival $other $clock])}]
        set widest [expr {max($widest, $difference)}]
        if {$difference > $spread($clock)} {
            lappend skew_faults [format "%s %.1f ps from %s, skew of %s %.1f ps" \
                                     $name $difference [$neighbour getName] $clock $spread($clock)]
        }
    }
}
judge skew [expr {[llength $skew_faults] || ![llength $flops]}] \
    [format "%d spare flops, widest %.1f ps from a chain neighbour at FF, %d beyond their clock's skew%s" \
         [llength $flops] $widest [llength $skew_faults] [first $skew_faults]]

puts [format "%s spares: %s" $level [expr {$misses ? "$misses misses" : "every item met"}]]
exit [expr {$misses ? 1 : 0}]

# ----------------------------------------------------------------------
# floorplan.tcl    floorplan and scan targets of a placed level
# ----------------------------------------------------------------------

set level    $env(CHECK_LEVEL)
set database $env(CHECK_INPUT)
set misses   0

# A grade or revision of a level (dpc_tile_c0, dpc_c0, dpc_b1) is
# checked as its A0 level. Where CHECK_BASELINE names A0's placed DEF,
# it is also held to A0's outline, tile places and bump sites.
set a0_level [regsub {_(c0|b1)$} $level {}]
set baseline [expr {[info exists env(CHECK_BASELINE)] ? $env(CHECK_BASELINE) : ""}]

proc miss {item text} {
    global misses
    incr misses
    puts [format "miss  %-14s %s" $item $text]
}

proc pass {item text} {
    puts [format "pass  %-14s %s" $item $text]
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set tile_utilization    56.0
set utilization_margin  2.0
set tile_aspect         1.2
set aspect_margin       0.01
set channel_limit       10.0
set front_depth         10.0

# Chain counts and routing layers come from the package and the locked
# limits, so that each number stands in one place.
set package [read [open rtl/dpc_pkg.sv]]
foreach name {TILES TILE_CHAINS SPINE_CHAINS RING_CHAINS} {
    if {![regexp "localparam int $name\\s*=\\s*(\\d+)" $package -> value]} {
        error "rtl/dpc_pkg.sv holds no $name"
    }
    set constant($name) $value
}

set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    error "signoff/$level.limits.toml holds no routing top_layer"
}
if {![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "signoff/$level.limits.toml holds no routing top_supply_layer"
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

# The level's settings file holds plain values by stage, read here as the
# stages read them.
set settings flow/$level/setup.tcl
if {[info exists env(CHECK_SETUP)]} {
    set settings $env(CHECK_SETUP)
}
foreach file $settings {
    source $file
}

foreach name {macro_halo signal_layers} {
    if {![info exists $name]} {
        error "flow/$level/setup.tcl sets no $name"
    }
}

# A grade keeps A0's outline, which the kept-outline item holds, so its
# utilization setting only sizes the core to that outline.
if {$a0_level eq "dpc_tile" && $baseline ne ""} {
    if {abs($core_aspect - $tile_aspect) > 1e-6} {
        miss settings "aspect $core_aspect, planned $tile_aspect"
    } else {
        pass settings "utilization $core_utilization for A0's outline, aspect $core_aspect, keep-out $macro_halo um"
    }
} elseif {$a0_level eq "dpc_tile"} {
    if {abs($core_utilization * 100 - $tile_utilization) > 1e-6 || abs($core_aspect - $tile_aspect) > 1e-6} {
        miss settings "utilization $core_utilization and aspect $core_aspect, planned [expr {$tile_utilization / 100}] and $tile_aspect"
    } else {
        pass settings "utilization $core_utilization, aspect $core_aspect, keep-out $macro_halo um"
    }
} else {
    pass settings "keep-out $macro_halo um, signal layers $signal_layers"
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    foreach lef $env(CHECK_LEF) {
        read_lef $lef
    }
    read_def $database
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        lappend cells $inst
    }
}

# A DEF keeps no core, and its rows stop short of macros that stand
# against the core's edge, so the core is taken as the extent of the
# rows and the macros together.
proc core_of {block} {
    set core [$block getCoreArea]
    set core [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set core [odb::new_Rect [expr {min([$core xMin], [$box xMin])}] [expr {min([$core yMin], [$box yMin])}] \
                                [expr {max([$core xMax], [$box xMax])}] [expr {max([$core yMax], [$box yMax])}]]
    }
    return $core
}
set core [core_of $block]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set width  [um [expr {[$die xMax] - [$die xMin]}]]
set height [um [expr {[$die yMax] - [$die yMin]}]]
set aspect [expr {$width / $height}]
set outline [format "%.3f x %.3f um, aspect %.3f" $width $height $aspect]

if {$a0_level eq "dpc_tile"} {
    if {abs($aspect - $tile_aspect) > $tile_aspect * $aspect_margin} {
        miss outline "$outline, planned $tile_aspect with the spine edge long"
    } else {
        pass outline $outline
    }
} else {
    pass outline $outline
}

# Standard cells with taps over the core less the macros within it, as
# the placer counts density; the sign-off figure also counts the macros
# as used.
proc overlap {box other} {
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    return [expr {[um $dx] * [um $dy]}]
}

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [overlap [$inst getBBox] $core]}]
}
set core_area   [overlap $core $core]
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f%% of %.0f um2 free (sign-off figure %.1f%%), %d cells, %.0f um2" \
                              $utilization $free_area $signoff_utilization [llength $cells] $cell_area]

if {$a0_level eq "dpc_tile" && abs($utilization - $tile_utilization) > $utilization_margin} {
    miss utilization "$figures, planned $tile_utilization%"
} else {
    pass utilization $figures
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No cell's outline comes nearer to a macro than the flow's keep-out, or
# the macro's own halo where that is wider.
set keep  [expr {round($macro_halo * $dbu)}]
set kept  0
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    set halo [$macro getHalo]
    set west  $keep
    set south $keep
    set east  $keep
    set north $keep
    if {$halo ne "NULL"} {
        set west  [expr {max($keep, [$halo xMin])}]
        set south [expr {max($keep, [$halo yMin])}]
        set east  [expr {max($keep, [$halo xMax])}]
        set north [expr {max($keep, [$halo yMax])}]
    }
    set xlow  [expr {[$box xMin] - $west}]
    set ylow  [expr {[$box yMin] - $south}]
    set xhigh [expr {[$box xMax] + $east}]
    set yhigh [expr {[$box yMax] + $north}]
    set inside {}
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $xlow && [$cell xMin] < $xhigh && [$cell yMax] > $ylow && [$cell yMin] < $yhigh} {
            lappend inside [$inst getName]
        }
    }
    if {[llength $inside]} {
        miss keep-out "[llength $inside] cells within the keep-out of $name, first [lindex $inside 0]"
    } else {
        incr kept
    }
}
if {[llength $macros] == 0} {
    miss keep-out "no macro found"
} elseif {$kept == [llength $macros]} {
    pass keep-out "$kept macros clear of cells for $macro_halo um"
}

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------

# The side of a macro that holds its signal pins must face open core:
# a band of front_depth in front of it lies inside the core and overlaps
# no other macro.
proc pin_side {inst} {
    set box   [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set side {}
        if {[$pin xMin] <= [$box xMin]} { lappend side west }
        if {[$pin xMax] >= [$box xMax]} { lappend side east }
        if {[$pin yMin] <= [$box yMin]} { lappend side south }
        if {[$pin yMax] >= [$box yMax]} { lappend side north }
        if {[llength $side] != 1} { return "" }
        dict incr sides [lindex $side 0]
    }
    if {[dict size $sides] != 1} { return "" }
    return [lindex [dict keys $sides] 0]
}

set depth   [expr {round($front_depth * $dbu)}]
set facing  0
foreach macro $macros {
    set name [$macro getName]
    set side [pin_side $macro]
    if {$side eq ""} {
        miss orientation "$name has signal pins on more than one side"
        continue
    }
    set box [$macro getBBox]
    switch $side {
        west  { set front [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
        east  { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
        south { set front [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
        north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    }
    lassign $front xlow ylow xhigh yhigh
    if {$xlow < [$core xMin] || $ylow < [$core yMin] || $xhigh > [$core xMax] || $yhigh > [$core yMax]} {
        miss orientation "$name ([$macro getOrient]) faces the $side edge of the core"
        continue
    }
    set blocked {}
    foreach other $macros {
        if {$other eq $macro} continue
        set obox [$other getBBox]
        if {[$obox xMax] > $xlow && [$obox xMin] < $xhigh && [$obox yMax] > $ylow && [$obox yMin] < $yhigh} {
            lappend blocked [$other getName]
        }
    }
    if {[llength $blocked]} {
        miss orientation "$name ([$macro getOrient]) faces [lindex $blocked 0] on its $side side"
        continue
    }
    incr facing
}
if {[llength $macros] && $facing == [llength $macros]} {
    pass orientation "$facing macros with their pins facing open core"
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

if {$a0_level eq "dpc_tile"} {
    # Every signal pin of the tile lies on its north edge, the spine edge.
    set off {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
        incr count
        set pin [$bterm getBBox]
        if {[$pin yMax] != [$die yMax]} {
            lappend off [$bterm getName]
        }
    }
    if {[llength $off] || $count == 0} {
        miss pins "[llength $off] of $count pins off the spine edge, first [lindex $off 0]"
    } else {
        pass pins "$count pins on the spine edge"
    }
}

# ----------------------------------------------------------------------
# Tile rows and channels
# ----------------------------------------------------------------------

if {$a0_level eq "dpc"} {
    set tiles {}
    for {set tile 0} {$tile < $constant(TILES)} {incr tile} {
        set inst [$block findInst u_tile_$tile]
        if {$inst eq "NULL"} {
            miss tiles "u_tile_$tile is missing"
            continue
        }
        lappend tiles $inst
    }

    # Tiles 0 to 3 upright below the spine and 4 to 7 mirrored above it,
    # each facing its partner across the spine.
    set row_size [expr {$constant(TILES) / 2}]
    set arranged 1
    if {[llength $tiles] == $constant(TILES)} {
        set lower [lrange $tiles 0 [expr {$row_size - 1}]]
        set upper [lrange $tiles $row_size end]
        set lower_top    [[[lindex $lower 0] getBBox] yMax]
        set upper_bottom [[[lindex $upper 0] getBBox] yMin]
        for {set column 0} {$column < $row_size} {incr column} {
            set south [lindex $lower $column]
            set north [lindex $upper $column]
            if {[$south getOrient] ne "R0" || [$north getOrient] ne "MX"} {
                miss tiles "[$south getName] is [$south getOrient] and [$north getName] is [$north getOrient], planned R0 and MX"
                set arranged 0
            }
            if {[[$south getBBox] yMax] != $lower_top || [[$north getBBox] yMin] != $upper_bottom} {
                miss tiles "[$south getName] or [$north getName] stands out of its row"
                set arranged 0
            }
            if {[[$south getBBox] xMin] != [[$north getBBox] xMin]} {
                miss tiles "[$south getName] and [$north getName] do not face each other"
                set arranged 0
            }
            if {[pin_side $south] ne "north" || [pin_side $north] ne "south"} {
                miss tiles "[$south getName] or [$north getName] has pins off the spine"
                set arranged 0
            }
        }
        set strip [expr {[um $upper_bottom] - [um $lower_top]}]
        if {$strip <= 0} {
            miss tiles "the rows overlap by [format %.3f [expr {-$strip}]] um"
            set arranged 0
        }
        if {$arranged} {
            pass tiles [format "two rows of %d facing across a spine of %.3f um" $row_size $strip]
        }

        # Channels between neighbours in each row
        set widest 0.0
        foreach row [list $lower $upper] {
            set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
            for {set index 1} {$index < [llength $ordered]} {incr index} {
                set west [lindex $ordered [expr {$index - 1}]]
                set east [lindex $ordered $index]
                set gap  [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
                set widest [expr {max($widest, $gap)}]
                if {$gap < 0 || $gap > $channel_limit} {
                    miss channels [format "%.3f um between %s and %s, limit %.1f" $gap [$west getName] [$east getName] $channel_limit]
                }
            }
        }
        if {$widest <= $channel_limit} {
            pass channels [format "widest %.3f um, limit %.1f" $widest $channel_limit]
        }

        # Ports on the two ends of the spine
        set off {}
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
            incr count
            set name [$bterm getName]
            set pin  [$bterm getBBox]
            set edge [expr {[string match ring_out* $name] || [string match scan_out* $name] ? [$die xMax] : [$die xMin]}]
            set touches [expr {[$pin xMin] == $edge || [$pin xMax] == $edge}]
            if {!$touches || [$pin yMin] < $lower_top || [$pin yMax] > $upper_bottom} {
                lappend off $name
            }
        }
        if {[llength $off] || $count == 0} {
            miss pins "[llength $off] of $count ports off the ends of the spine, first [lindex $off 0]"
        } else {
            pass pins "$count ports on the ends of the spine"
        }
    }
}

# ----------------------------------------------------------------------
# Feed points and landings
# ----------------------------------------------------------------------

# Points of one net from a sign-off feed-point file, as {layer x y}
proc feed_points {file net} {
    if {![file exists $file]} {
        error "floorplan: no feed points $file"
    }
    set handle [open $file]
    set text   [read $handle]
    close $handle
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> list]} {
        error "floorplan: $file holds no sources.$net"
    }
    set points {}
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $list] {
        lappend points [list $layer $x $y]
    }
    regsub -all {\["\w+", [-\d.]+, [-\d.]+\]} $list {} rest
    if {[string trim $rest ", "] ne "" || ![llength $points]} {
        error "floorplan: sources.$net of $file not understood"
    }
    return [lsort $points]
}

# Over each tile the top's M7 straps of a net stand exactly where the
# tile's drop analysis is fed, at its committed landings, so that both
# levels keep one landing pitch. Straps outside the first and last
# landing, at the tile's edges, are left out.
if {$a0_level eq "dpc"} {
    set tile_level [regsub {^dpc} $level dpc_tile]
    set landing_file signoff/$tile_level.landings.toml
    if {[info exists env(CHECK_LANDINGS)]} {
        set landing_file $env(CHECK_LANDINGS)
    }

    set unfed  {}
    set extra  {}
    foreach net {VDD VSS} {
        set landings($net) [lsort -unique -real [lmap point [feed_points $landing_file $net] {
            format %.3f [lindex $point 1]
        }]]
        set straps($net) {}
        set supply [$block findNet $net]
        if {$supply eq "NULL"} {
            error "floorplan: no net $net"
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDX] >= [$box getDY]} continue
                lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    foreach tile $tiles {
        set box [$tile getBBox]
        foreach net {VDD VSS} {
            set over {}
            foreach strap $straps($net) {
                lassign $strap x low high
                if {$x >= [$box xMin] && $x <= [$box xMax] && $high > [$box yMin] && $low < [$box yMax]} {
                    lappend over [format %.3f [um [expr {$x - [$box xMin]}]]]
                }
            }
            foreach x $landings($net) {
                if {$x ni $over} {
                    lappend unfed "[$tile getName] $net at $x um"
                }
            }
            foreach x [lsort -unique -real $over] {
                if {$x >= [lindex $landings($net) 0] && $x <= [lindex $landings($net) end] && $x ni $landings($net)} {
                    lappend extra "[$tile getName] $net at $x um"
                }
            }
        }
    }
    if {[llength $unfed]} {
        miss landings "[llength $unfed] landings of $landing_file under no M7 strap, first [lindex $unfed 0]"
    }
    if {[llength $extra]} {
        miss landings "[llength $extra] M7 straps between the landings of $landing_file, first [lindex $extra 0]"
    }
    if {![llength $unfed] && ![llength $extra]} {
        set pitch [expr {[lindex $landings(VDD) 1] - [lindex $landings(VDD) 0]}]
        pass landings [format "M7 straps over %d tiles at the landings of %s, pitch %.3f um" \
                           [llength $tiles] $landing_file $pitch]
    }
}

# ----------------------------------------------------------------------
# Kept from A0
# ----------------------------------------------------------------------

# A grade stands in A0's slot: the same die and core, and at the top the
# tiles at A0's places and the feed points of A0's bump sites.
proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

if {$baseline ne ""} {
    set a0_database [odb::dbDatabase_create]
    foreach lef $env(CHECK_LEF) {
        odb::read_lef $a0_database $lef
    }
    if {![file exists $baseline] || [odb::read_def [$a0_database getTech] $baseline] eq "NULL"} {
        error "floorplan: no A0 layout $baseline"
    }
    set a0_block [[$a0_database getChip] getBlock]
    if {[$a0_block getDefUnits] != $dbu} {
        error "floorplan: $baseline counts [$a0_block getDefUnits] units a micron, not $dbu"
    }

    set kept    [format "die %s, core %s" [box_text $die] [box_text $core]]
    set a0_kept [format "die %s, core %s" [box_text [$a0_block getDieArea]] [box_text [core_of $a0_block]]]
    if {$kept ne $a0_kept} {
        miss kept-outline "$kept, A0's $a0_kept"
    } else {
        pass kept-outline "$kept, as A0's"
    }

    if {$a0_level eq "dpc"} {
        set moved {}
        for {set tile 0} {$tile < $constant(TILES)} {incr tile} {
            set inst    [$block findInst u_tile_$tile]
            set a0_inst [$a0_block findInst u_tile_$tile]
            if {$inst eq "NULL" || $a0_inst eq "NULL"} {
                lappend moved "u_tile_$tile is missing"
                continue
            }
            lassign [$inst getLocation] x y
            lassign [$a0_inst getLocation] a0_x a0_y
            if {$x != $a0_x || $y != $a0_y || [$inst getOrient] ne [$a0_inst getOrient]} {
                lappend moved [format "u_tile_%d at (%.3f %.3f) %s, A0's at (%.3f %.3f) %s" $tile \
                                   [um $x] [um $y] [$inst getOrient] [um $a0_x] [um $a0_y] [$a0_inst getOrient]]
            }
        }
        if {[llength $moved]} {
            miss kept-tiles "[llength $moved] of $constant(TILES) tiles off A0's places, first [lindex $moved 0]"
        } else {
            pass kept-tiles "$constant(TILES) tiles at A0's places and orientations"
        }

        # The committed feed points of each bump site, against A0's
        set bump_file signoff/$level.bumps.toml
        if {[info exists env(CHECK_BUMPS)]} {
            set bump_file $env(CHECK_BUMPS)
        }
        set a0_bump_file signoff/$a0_level.bumps.toml
        set counts {}
        set differ 0
        foreach net {VDD VSS} {
            set points    [feed_points $bump_file $net]
            set a0_points [feed_points $a0_bump_file $net]
            set added     [lmap point $points {expr {$point in $a0_points ? [continue] : $point}}]
            set lost      [lmap point $a0_points {expr {$point in $points ? [continue] : $point}}]
            if {[llength $added] || [llength $lost]} {
                miss kept-bumps "$net: [llength $added] feed points of $bump_file not in $a0_bump_file,\
                                 [llength $lost] of A0's absent, first [lindex [concat $added $lost] 0]"
                incr differ
            }
            lappend counts "[llength $points] $net"
        }
        if {!$differ} {
            pass kept-bumps "[join $counts { and }] feed points of $bump_file, as $a0_bump_file"
        }
    }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A chain is followed from its scan_in port through buffers and
# inverters to the next scan input, through a tile from scan_in[k] to
# scan_out[k], and ends at the scan_out port of the same index.
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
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
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Links of a chain that a net reaches: {flop INST}, {tile INST INDEX} or
# {port NAME}, seen through repeaters.
proc chain_links {net} {
    set links {}
    if {$net eq "NULL"} { return $links }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend links [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
            lappend links [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend links [list tile $inst $index]
        } elseif {[is_repeater $master]} {
            lappend links {*}[chain_links [output_net $inst]]
        }
    }
    return $links
}

# The clock port behind a clock pin, through buffers, inverters and
# clock gates
proc clock_port {net} {
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return ""
}

set scan_flops {}
foreach inst $cells {
    if {[is_scan_flop [$inst getMaster]]} {
        dict set scan_flops [$inst getName] 0
    }
}

if {$a0_level eq "dpc_tile"} {
    set expected $constant(TILE_CHAINS)
} else {
    set expected [expr {$constant(TILES) * $constant(TILE_CHAINS) + $constant(SPINE_CHAINS) + $constant(RING_CHAINS)}]
}

set ports [llength [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}
}]]
if {$ports != $expected} {
    miss chains "$ports scan_in ports, planned $expected"
}

# Each chain shifts on one clock, so that no link crosses domains. Each
# link is also judged on its own: the clock that reaches the flop or
# tile driving a scan input against the clock of the flop or tile that
# it feeds.
set chains 0
set lengths {}
set joints 0
set crossings {}
set unclocked {}
for {set chain 0} {$chain < $expected} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        miss chains "port scan_in\[$chain\] is missing"
        continue
    }
    set net    [$start getNet]
    set length 0
    set clocks {}
    set ended  ""
    set driver ""
    while {$ended eq ""} {
        set links [chain_links $net]
        if {[llength $links] != 1} {
            set ended "branches into [llength $links] links after $length flops"
            break
        }
        lassign [lindex $links 0] kind object index
        switch $kind {
            port {
                if {$object ne "scan_out\[$chain\]"} {
                    set ended "ends at $object"
                } else {
                    set ended done
                }
            }
            tile {
                set name  "[$object getName] scan_out\[$index\]"
                set clock [clock_port [[$object findITerm clk] getNet]]
                set net   [[$object findITerm "scan_out\[$index\]"] getNet]
            }
            flop {
                set name [$object getName]
                if {[dict get $scan_flops $name]} {
                    set ended "meets $name a second time"
                    break
                }
                dict set scan_flops $name 1
                incr length
                set clock [clock_port [[$object findITerm CLK] getNet]]
                dict set clocks $clock 1
                set net [output_net $object]
            }
        }
        if {$kind eq "port"} continue
        if {$clock eq ""} {
            lappend unclocked "chain $chain at $name"
        }
        if {$driver ne ""} {
            incr joints
            lassign $driver driver_name driver_clock
            if {$driver_clock ne $clock} {
                lappend crossings "chain $chain: $driver_name on [expr {$driver_clock eq "" ? "no clock" : $driver_clock}]\
                                   feeds $name on [expr {$clock eq "" ? "no clock" : $clock}]"
            }
        }
        set driver [list $name $clock]
    }
    if {$ended ne "done"} {
        miss chains "chain $chain $ended"
    } elseif {[dict size $clocks] > 1} {
        miss chains "chain $chain shifts on [join [dict keys $clocks] { and }]"
    } else {
        incr chains
        lappend lengths $length
    }
}

set loose [dict keys [dict filter $scan_flops value 0]]
if {[llength $loose]} {
    miss chains "[llength $loose] scan flops on no chain, first [lindex $loose 0]"
}
if {$chains == $expected && [llength $loose] == 0} {
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    pass chains "$chains chains, [dict size $scan_flops] scan flops, longest $longest flops"
}

if {[llength $unclocked]} {
    miss chain-clocks "[llength $unclocked] chain members reached by no clock port, first [lindex $unclocked 0]"
}
if {[llength $crossings]} {
    miss chain-clocks "[llength $crossings] of $joints links cross clocks, first [lindex $crossings 0]"
} elseif {$joints == 0} {
    miss chain-clocks "no link between two chain members found"
} elseif {![llength $unclocked]} {
    pass chain-clocks "$joints links, each between members of one clock"
}

# Every scan enable, of the scan flops and of the clock gates' test
# inputs, is driven from the scan_en port through buffers.
proc driving_port {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} { return "" }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

set enabled   0
set unenabled {}
foreach inst $cells {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} continue
    if {[driving_port [$enable getNet]] ne "scan_en"} {
        lappend unenabled [$inst getName]
    } else {
        incr enabled
    }
}
if {[llength $unenabled]} {
    miss scan-enable "[llength $unenabled] scan flops or clock gates not enabled from scan_en, first [lindex $unenabled 0]"
} else {
    pass scan-enable "$enabled scan flops and clock gates enabled from scan_en"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set limit_layer  [$tech findLayer $top_layer]
set supply_layer [$tech findLayer $top_supply_layer]
set limit_level  [$limit_layer getRoutingLevel]
set supply_level [$supply_layer getRoutingLevel]

# The setting as the flow gives it, and as the database holds it where a
# database is read
set set_layer [$tech findLayer [lindex [split $signal_layers -] end]]
if {$set_layer eq "NULL" || [$set_layer getRoutingLevel] > $limit_level} {
    miss layers "signal layers set to $signal_layers, limit $top_layer"
} else {
    pass layers "signal layers set to $signal_layers, limit $top_layer"
}

if {[file extension $database] eq ".odb"} {
    set max_layer [$block getMaxRoutingLayer]
    if {$max_layer <= 0} {
        miss layers "the database holds no routing layer setting"
    } elseif {$max_layer > $limit_level} {
        miss layers "the database routes signals up to [[$tech findRoutingLayer $max_layer] getName], limit $top_layer"
    }
}

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $limit_level}]
            if {[$layer getRoutingLevel] > $limit} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit  [expr {$supply ? $supply_level : $limit_level}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {[llength $high]} {
    miss layers "[llength $high] pins or wires above their limit, first [lindex $high 0]"
} else {
    pass layers "pins and wires within $top_layer, supplies within $top_supply_layer"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses} {
    puts "floorplan check of $level: $misses misses"
    exit 1
}
puts "floorplan check of $level: clean"
exit 0

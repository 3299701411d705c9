# ----------------------------------------------------------------------
# touched.tcl    instances an ECO changed against its start
# ----------------------------------------------------------------------

set level  $env(CHECK_LEVEL)
set budget $env(CHECK_BUDGET)
set misses 0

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
# Layouts
# ----------------------------------------------------------------------

# Each DEF goes into a database of its own, so that both stay open
proc read_layout {def lefs} {
    if {![file exists $def]} {
        error "touched: no layout $def"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(KIT_TECH_LEF)
    foreach file [concat $::env(KIT_CELL_LEF) $lefs] {
        odb::read_lef $db $file
    }
    if {[odb::read_def [$db getTech] $def] eq "NULL"} {
        error "touched: $def could not be read"
    }
    [$db getChip] getBlock
}

set before [read_layout $env(CHECK_BASELINE) $env(CHECK_BASELINE_LEF)]
set after  [read_layout $env(CHECK_INPUT) $env(CHECK_LEF)]
puts "touched: $env(CHECK_BASELINE) against $env(CHECK_INPUT)"

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

# Instances by group: fill (fill and decap cells), taps, and all others,
# tiles and memories included. Each maps the name to master, location
# and orientation.
proc placed {block} {
    foreach group {cells fill taps} {
        dict set found $group {}
    }
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getType] {
            CORE_SPACER  { set group fill }
            CORE_WELLTAP { set group taps }
            default      { set group cells }
        }
        dict set found $group [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}

set old [placed $before]
set new [placed $after]
if {![dict size [dict get $old cells]]} {
    error "touched: no instance in $env(CHECK_BASELINE)"
}

# Each instance counts once: added, removed, resized (other master) or
# moved (other location or orientation)
proc changes {old new} {
    foreach kind {added removed resized moved} {
        dict set changed $kind {}
    }
    dict for {name place} $new {
        if {![dict exists $old $name]} {
            dict lappend changed added $name
        } elseif {[lindex $place 0] ne [lindex [dict get $old $name] 0]} {
            dict lappend changed resized $name
        } elseif {$place ne [dict get $old $name]} {
            dict lappend changed moved $name
        }
    }
    dict for {name place} $old {
        if {![dict exists $new $name]} {
            dict lappend changed removed $name
        }
    }
    return $changed
}

proc first {names} {
    expr {[llength $names] ? ", first [lindex [lsort $names] 0]" : ""}
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

set changed [changes [dict get $old cells] [dict get $new cells]]
set touched 0
foreach kind {added removed resized moved} {
    set names [dict get $changed $kind]
    incr touched [llength $names]
    note changes [format "%-8s %6d%s" $kind [llength $names] [first $names]]
}

# The share is taken of the start's instances without fill and taps,
# tiles included, as the budget was set.
set basis [dict size [dict get $old cells]]
set limit [expr {int(floor($basis * $budget / 100.0 + 1e-9))}]
set text  [format "%d of %d instances of the start (fill and taps aside, tiles in), %.3f%%, limit %s%% (%d)" \
               $touched $basis [expr {100.0 * $touched / $basis}] $budget $limit]
if {$touched > $limit} {
    miss touched $text
} else {
    pass touched $text
}

if {[info exists env(CHECK_OUTPUT)] && $env(CHECK_OUTPUT) ne ""} {
    set file [open $env(CHECK_OUTPUT) w]
    puts $file "limit $limit"
    foreach kind {added removed resized moved} {
        foreach name [lsort [dict get $changed $kind]] {
            puts $file "$kind $name"
        }
    }
    close $file
}

# Fill and taps are not counted, because the ECO refills the rows.
foreach group {fill taps} {
    set counts {}
    dict for {kind names} [changes [dict get $old $group] [dict get $new $group]] {
        lappend counts "[llength $names] $kind"
    }
    note $group [format "%d before, %d after: %s" [dict size [dict get $old $group]] \
                     [dict size [dict get $new $group]] [join $counts {, }]]
}

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# A tile is any instance of a block master. Every tile keeps its master,
# place and orientation, so that nothing inside it changes.
proc tiles {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
        }
    }
    lsort $found
}

set old_tiles [tiles $before]
set new_tiles [tiles $after]
set differ {}
if {$old_tiles ne $new_tiles} {
    lappend differ "tiles [join $new_tiles { }], the start's [join $old_tiles { }]"
}
foreach name $old_tiles {
    if {![dict exists [dict get $new cells] $name]} continue
    set place     [dict get $new cells $name]
    set old_place [dict get $old cells $name]
    if {$place ne $old_place} {
        lassign $place master location orient
        lassign $old_place old_master old_location old_orient
        lappend differ "$name $master at ($location) $orient, the start's $old_master at ($old_location) $old_orient"
    }
}
if {![llength $old_tiles]} {
    miss tiles "no tile in $env(CHECK_BASELINE)"
} elseif {[llength $differ]} {
    miss tiles "[llength $differ] changes, first [lindex $differ 0]"
} else {
    pass tiles "[llength $new_tiles] tiles with the start's masters, places and orientations"
}

puts [format "%s touched: %s" $level [expr {$misses ? "$misses misses" : "within the budget, tiles unchanged"}]]
exit [expr {$misses ? 1 : 0}]

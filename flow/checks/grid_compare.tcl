# ----------------------------------------------------------------------
# grid_compare.tcl    supply wiring of two routed layouts compared
# ----------------------------------------------------------------------

set level  $env(CHECK_LEVEL)
set misses 0

# Names of the two layouts in the report, and the layer from which up
# the comparison stops (none: every layer)
set start_name [expr {[info exists env(CHECK_BASELINE_NAME)] ? $env(CHECK_BASELINE_NAME) : "A0"}]
set end_name   [expr {[info exists env(CHECK_NAME)] ? $env(CHECK_NAME) : "B0"}]
set below      [expr {[info exists env(CHECK_BELOW)] ? $env(CHECK_BELOW) : ""}]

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
# Layouts
# ----------------------------------------------------------------------

# Each DEF goes into a database of its own, so that both stay open
proc read_layout {def lefs} {
    if {![file exists $def]} {
        error "grid: no layout $def"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::env(KIT_TECH_LEF)
    foreach file [concat $::env(KIT_CELL_LEF) $lefs] {
        odb::read_lef $db $file
    }
    if {[odb::read_def [$db getTech] $def] eq "NULL"} {
        error "grid: $def could not be read"
    }
    [$db getChip] getBlock
}

set before [read_layout $env(CHECK_BASELINE) $env(CHECK_BASELINE_LEF)]
set after  [read_layout $env(CHECK_INPUT) $env(CHECK_LEF)]
puts "grid: $env(CHECK_BASELINE) against $env(CHECK_INPUT)"

# A via counts as below the limit where its lower layer is
set limit_level 1000
if {$below ne ""} {
    set layer [[[$before getDb] getTech] findLayer $below]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "grid: no routing layer $below"
    }
    set limit_level [$layer getRoutingLevel]
    puts "grid: shapes below $below only"
}

proc kept {layer} {
    expr {[$layer getRoutingLevel] < $::limit_level}
}

# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------

proc supply_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    lsort $names
}

# One line for each special wire or via of a net: wire type, layer or
# via, shape type and box in database units
proc wiring {block name} {
    set lines {}
    foreach swire [[$block findNet $name] getSWires] {
        set type [$swire getWireType]
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {![kept [$via getBottomLayer]]} continue
                set what "via [$via getName]"
            } else {
                if {![kept [$box getTechLayer]]} continue
                set what "wire [[$box getTechLayer] getName]"
            }
            lappend lines [list $type $what [$box getWireShapeType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $lines
}

# One line for each shape of the net's pins
proc pin_shapes {block name} {
    set lines {}
    foreach term [[$block findNet $name] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {![kept [$box getTechLayer]]} continue
                lappend lines [list [$term getName] [$pin getPlacementStatus] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $lines
}

# Lines of one sorted list that the other lacks, counting repeats
proc missing_from {lines others} {
    set count [dict create]
    foreach line $others {
        dict incr count $line
    }
    set missing {}
    foreach line $lines {
        if {[dict exists $count $line] && [dict get $count $line] > 0} {
            dict incr count $line -1
        } else {
            lappend missing $line
        }
    }
    return $missing
}

proc compare {item name what lines_before lines_after} {
    set lost   [missing_from $lines_before $lines_after]
    set gained [missing_from $lines_after $lines_before]
    global start_name end_name
    if {![llength $lines_before]} {
        miss $item "$name: no $what in $start_name"
        return
    }
    set text [format "%s: %d %s in %s, %d in %s" $name [llength $lines_before] $what $start_name \
                  [llength $lines_after] $end_name]
    if {![llength $lost] && ![llength $gained]} {
        pass $item "$text, every one equal"
        return
    }
    miss $item [format "%s, %d only in %s, %d only in %s" $text [llength $lost] $start_name [llength $gained] $end_name]
    foreach line [lrange $lost 0 2] {
        note $item "$name in $start_name only: $line"
    }
    foreach line [lrange $gained 0 2] {
        note $item "$name in $end_name only: $line"
    }
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

set nets [supply_nets $before]
judge supply_nets [expr {![llength $nets] || $nets ne [supply_nets $after]}] \
    "$start_name [join $nets {, }], $end_name [join [supply_nets $after] {, }]"

foreach name $nets {
    if {[$after findNet $name] eq "NULL"} continue
    compare supply_wiring $name "wires and vias" [wiring $before $name] [wiring $after $name]
    compare supply_pins $name "pin shapes" [pin_shapes $before $name] [pin_shapes $after $name]
}

puts [format "%s supply grid: %s" $level [expr {$misses ? "$misses misses" : "every wire, via and pin shape as in $start_name"}]]
exit [expr {$misses ? 1 : 0}]

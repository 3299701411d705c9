# ----------------------------------------------------------------------
# abstract.tcl    macro obstructions newer than a routed database
# ----------------------------------------------------------------------

# A routed database holds the abstracts of its macros as they were when
# it was routed. These procedures find the routing obstructions of the
# abstracts named in FLOW_LEF that the database's masters lack, and the
# nets that come within a spacing of them (see eco.tcl, where the B0 top
# uses them).

# The obstruction rectangles of each macro of a LEF file, in microns
proc lef_obstructions {file} {
    set found  [dict create]
    set master ""
    set in_obs 0
    set in_properties 0
    set layer  ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        if {![llength $words]} continue
        set word [lindex $words 0]
        if {$in_obs} {
            switch -- $word {
                LAYER { set layer [lindex $words 1] }
                RECT {
                    if {[llength $words] != 5 || $layer eq ""} {
                        fail "$file: obstruction line not read: $line"
                    }
                    dict lappend found $master [list $layer {*}[lrange $words 1 4]]
                }
                END { set in_obs 0 }
                default { fail "$file: obstruction line not read: $line" }
            }
        } elseif {$word eq "PROPERTYDEFINITIONS"} {
            set in_properties 1
        } elseif {$in_properties} {
            if {$word eq "END"} {
                set in_properties 0
            }
        } elseif {$word eq "MACRO"} {
            set master [lindex $words 1]
            dict set found $master {}
        } elseif {$word eq "OBS" && $master ne ""} {
            set in_obs 1
        }
    }
    close $handle
    return $found
}

proc newer_obstructions {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set tech   [$db getTech]
    set micron [$block getDbUnitsPerMicron]
    set grown  {}
    foreach file $::env(FLOW_LEF) {
        dict for {name boxes} [lef_obstructions $file] {
            set master [$db findMaster $name]
            if {$master eq "NULL"} continue
            set held [dict create]
            foreach box [$master getObstructions] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                dict set held [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
            set newer {}
            foreach box $boxes {
                set corners {}
                foreach value [lrange $box 1 4] {
                    lappend corners [expr {round($value * $micron)}]
                }
                set layer [$tech findLayer [lindex $box 0]]
                if {$layer eq "NULL"} {
                    fail "$file: macro $name has an obstruction on unknown layer [lindex $box 0]"
                }
                if {[dict exists $held [list [lindex $box 0] {*}$corners]] || [$layer getType] ne "ROUTING"} continue
                lappend newer [list $layer {*}$corners]
            }
            if {![llength $newer]} continue
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $name} continue
                set transform [$inst getTransform]
                foreach box $newer {
                    lassign $box layer x1 y1 x2 y2
                    set rect [odb::Rect]
                    $rect init $x1 $y1 $x2 $y2
                    $transform apply $rect
                    set width  [expr {min([$rect dx], [$rect dy])}]
                    set length [expr {max([$rect dx], [$rect dy])}]
                    set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing $width $length])}]
                    set margin  [expr {max(0, $spacing - [$layer getSpacing])}]
                    lappend grown [list $layer $spacing [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                        [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
                        [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
                }
            }
            puts [format "eco.abstract: %s: %d obstructions of %s not in the database" $name [llength $newer] $file]
        }
    }
    return $grown
}

# Nets with a wire or via on the layer of an obstruction, closer to it
# than its spacing in both directions, by buckets of 2 um
proc nets_near {grown} {
    set bucket 2000
    set cells  [dict create]
    foreach item $grown {
        lassign $item layer spacing x1 y1 x2 y2
        for {set bx [expr {($x1 - $spacing) / $bucket}]} {$bx <= ($x2 + $spacing) / $bucket} {incr bx} {
            for {set by [expr {($y1 - $spacing) / $bucket}]} {$by <= ($y2 + $spacing) / $bucket} {incr by} {
                dict lappend cells [list [$layer getName] $bx $by] $item
            }
        }
    }
    set near  [dict create]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            set sx1 [$shape xMin]
            set sy1 [$shape yMin]
            set sx2 [$shape xMax]
            set sy2 [$shape yMax]
            foreach layer_name $layers {
                for {set bx [expr {$sx1 / $bucket}]} {$bx <= $sx2 / $bucket} {incr bx} {
                    for {set by [expr {$sy1 / $bucket}]} {$by <= $sy2 / $bucket} {incr by} {
                        if {![dict exists $cells [list $layer_name $bx $by]]} continue
                        foreach item [dict get $cells [list $layer_name $bx $by]] {
                            lassign $item layer spacing x1 y1 x2 y2
                            set gap_x [expr {max(0, $x1 - $sx2, $sx1 - $x2)}]
                            set gap_y [expr {max(0, $y1 - $sy2, $sy1 - $y2)}]
                            if {$gap_x < $spacing && $gap_y < $spacing} {
                                dict set near [$net getName] $net
                            }
                        }
                    }
                }
            }
        }
    }
    return $near
}

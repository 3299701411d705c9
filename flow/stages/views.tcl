# ----------------------------------------------------------------------
# views.tcl    abstract, timing view and parasitics of a level
# ----------------------------------------------------------------------

# One session for each corner, with only that corner's Liberty loaded:
# with several corners in one session the fast view takes the slow
# corner's clock-to-output. The SS session also writes the abstract and
# the parasitics, which the kit extracts alike at every corner.

source flow/lib/flow.tcl

set corner $::env(FLOW_CORNER)
set views  $flow_dir/views
set name   $::env(FLOW_TOP)
file mkdir $views

open_corners $corner

# Constraints without the drivers of the inputs. A driving cell would
# add its delay to every arc of the view, and the top then counts its
# own driver a second time.
set source [open $::env(FLOW_SDC)]
set lines  [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    fail "views: $::env(FLOW_SDC) sets no driving cell to leave out"
}
set view_sdc $views/${name}_$corner.sdc
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file

set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
extract_wires
if {$corner eq "SS"} {
    file copy -force $flow_dir/$flow_stage.spef $views/$name.spef
}

write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The abstract shows every shape outside the pins as obstruction, those
# of a pin's own net too. A short stub of that net at a pin's end, such
# as a via's landing, would then stand in the pin's end-of-line keep-out,
# and the level above could not route to the pin. Each such stub becomes
# a further shape of the pin, since it is metal of the pin's own net.
# Longer wires merge into the block's other obstruction.
set block  [ord::get_db_block]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set stubs  {}
foreach term [$block getBTerms] {
    set wire [[$term getNet] getWire]
    if {$wire eq "NULL"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set parts {}
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {![$shape isVia]} {
                    if {[$shape getTechLayer] eq $layer} {
                        lappend parts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] eq $layer} {
                        lappend parts [list [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
                                           [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                    }
                }
            }
            foreach part $parts {
                lassign $part x_min y_min x_max y_max
                if {$x_max <= [$box xMin] || $x_min >= [$box xMax] || $y_max <= [$box yMin] || $y_min >= [$box yMax]} continue
                set outside [expr {max([$box xMin] - $x_min, $x_max - [$box xMax], [$box yMin] - $y_min, $y_max - [$box yMax])}]
                if {$outside > 0 && $outside < [$layer getPitch]} {
                    lappend stubs [list $pin $layer $part]
                }
            }
        }
    }
}
foreach stub $stubs {
    lassign $stub pin layer part
    odb::dbBox_create $pin $layer {*}$part
}
puts "views: [llength $stubs] stubs taken into their pins"

# Supply pins on the level's top supply layer: its straps of each supply
# net, where the grid makes no pin there. They are where the level above
# lands its supply (the tile's M6, the top's M9 under the bumps).
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set straps {}
    set top_level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set straps {}
            }
            if {[$layer getRoutingLevel] == $top_level} {
                lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set term [$block findBTerm [$net getName]]
    if {$term eq "NULL" || ![llength $straps]} {
        fail "views: supply net [$net getName] has no port or no straps"
    }
    set pinned 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
                set pinned 1
            }
        }
    }
    if {$pinned} continue
    foreach strap $straps {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin {*}$strap
        $pin setPlacementStatus FIRM
    }
    puts "views: [llength $straps] straps of [$net getName] on [[lindex $straps 0 0] getName] made pins"
}

if {$corner eq "SS"} {
    write_abstract_lef $views/$name.lef
}
report_timing_summary views.$corner

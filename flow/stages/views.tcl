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
# as a via's landing, then stands in the pin's end-of-line keep-out, and
# the top cannot route to the pin. Longer wires merge into the block's
# other obstruction.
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
                    lappend stubs [$term getName]
                }
            }
        }
    }
}
if {[llength $stubs]} {
    set stubs [lsort -unique $stubs]
    fail "views: [llength $stubs] pins have a stub of their own net past their end, first [lindex $stubs 0]"
}

if {$corner eq "SS"} {
    write_abstract_lef $views/$name.lef
}
report_timing_summary views.$corner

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
if {$corner eq "SS"} {
    write_abstract_lef $views/$name.lef
}
report_timing_summary views.$corner

# ----------------------------------------------------------------------
# moved_cell.tcl    route stage with one routed cell moved
# ----------------------------------------------------------------------

# Run as an extra of the route stage. A scan flop moves two sites after
# detailed routing, so its pins leave the wires that reach them, and the
# router's checker finds the faults that the route report check must stop.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
drt::check_drc -output_file $flow_reports/route.drc.rpt

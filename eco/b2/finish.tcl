# ----------------------------------------------------------------------
# finish.tcl    checks and views of a level with its spares
# ----------------------------------------------------------------------

source flow/lib/flow.tcl

# Every corner's Liberty, the level's abstracts and the spliced DEF
set kit_libraries {SS KIT_SLOW_LIB FF KIT_FAST_LIB}
define_corners SS FF
foreach corner {SS FF} {
    foreach file $::env([dict get $kit_libraries $corner]) {
        read_liberty -corner $corner $file
    }
    foreach file $::env(FLOW_LIB) {
        read_liberty -corner $corner [string map [list _SS. _$corner.] $file]
    }
}
read_lef -tech $::env(KIT_TECH_LEF)
foreach file [concat $::env(KIT_CELL_LEF) $::env(FLOW_LEF)] {
    read_lef -library $file
}
read_def $::env(FLOW_INPUT)

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The spares keep their status in the database
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_constraints
check_supply
check_port_buffers
check_filled_rows

save_stage
extract_wires
report_stage
report_hold_buffers
report_timing_summary spares.after
report_check_types -max_slew -max_capacitance -violators -digits 1 > $flow_reports/spares.after.electrical.rpt

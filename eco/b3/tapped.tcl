# ----------------------------------------------------------------------
# tapped.tcl    transition and load of the nets that B3 taps
# ----------------------------------------------------------------------

# One level's routed netlist and its own extraction at SS. For each
# tapped net: its load, its worst transition, and the wire load that
# could be added before that transition reaches the limit.
set limit 90.0

foreach file [concat $env(KIT_SLOW_LIB) $env(TAPPED_LIB)] {
    read_liberty $file
}
read_verilog $env(TAPPED_NETLIST)
link_design dpc
read_sdc $env(TAPPED_SDC)
set_propagated_clock [all_clocks]
read_spef $env(TAPPED_SPEF)

proc worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Pin capacitance from the net report, in fF. The wire's comes from the
# extraction and shows in the transition.
proc load {net} {
    sta::redirect_string_begin
    report_net -digits 2 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: *([0-9.]+)} $text - pins]} {
        error "tapped: no pin capacitance in the report of [get_full_name $net]"
    }
    return $pins
}

set file [open $env(TAPPED_REPORT) w]
puts $file [format "%-22s %-30s %5s %7s %7s %8s" net driver pins pin_fF slew_ps bound_fF]
foreach name $env(TAPPED_NETS) {
    set net [get_nets $name]
    if {![llength $net]} {
        error "tapped: no net $name"
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set slew [worst_slew $net]

    # Added wire load, in steps of 0.25 fF, until the limit is reached
    set added 0.0
    while {$added < 40.0} {
        set_load [expr {$added + 0.25}] $net
        if {[worst_slew $net] > $limit} break
        set added [expr {$added + 0.25}]
    }
    set_load 0 $net
    puts $file [format "%-22s %-30s %5d %7.2f %7.1f %8.2f" $name [get_full_name $driver] \
        [llength [get_pins -of_objects $net -filter "direction == input"]] [load $net] $slew $added]
}
close $file

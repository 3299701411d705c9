# ----------------------------------------------------------------------
# place.tcl    repeaters on the long spine nets and setup repair
# ----------------------------------------------------------------------

# The broadcast, load and result buses run up to 350 um along the strip.
# Every data net is repaired 30% under the transition limit, and no net
# runs further than repeater_length between repeaters, so the long nets
# stay under 90 ps and B0's tighter limit needs no new cells on them.
#
# Repair passes over the nets of ports under case analysis, so test_mode
# and scan_en are freed for it. Their nets span the cluster and switch
# in scan test.
estimate_parasitics -placement
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -slew_margin $repair_slew_margin -max_wire_length $repeater_length
set_case_analysis 0 $test_ports

# Setup at placement, ahead of the clock tree
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
check_placement -verbose

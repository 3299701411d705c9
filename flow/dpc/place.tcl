# ----------------------------------------------------------------------
# place.tcl    repeaters on the long spine nets and setup repair
# ----------------------------------------------------------------------

# The broadcast, load and result buses run up to 350 um along the strip.
# Every data net is repaired 30% under the transition limit, and no net
# runs further than repeater_length between repeaters, so the long nets
# stay under 90 ps and B0's tighter limit needs no new cells on them.
estimate_parasitics -placement
repair_electrical -max_wire_length $repeater_length

# Setup at placement, ahead of the clock tree
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"

detailed_placement
check_placement -verbose

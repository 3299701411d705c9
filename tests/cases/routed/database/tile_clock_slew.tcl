# ----------------------------------------------------------------------
# tile_clock_slew.tcl    clock tree leaves weakened to BUFx2
# ----------------------------------------------------------------------

set expected_miss clock_slew

set weak  [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        $inst swapMaster $weak
        incr count
    }
}
if {!$count} {
    error "no leaf buffer of the clock tree"
}
puts "weakened $count leaf buffers"

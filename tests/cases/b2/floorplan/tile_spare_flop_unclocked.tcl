# ----------------------------------------------------------------------
# tile_spare_flop_unclocked.tcl    first spare flop taken off its leaf
# ----------------------------------------------------------------------

set expected_miss chain-clocks

set flop NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^spare_t\d\d_g?flop_\d+$} [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    error "no spare flop in the tile"
}
set pin  [$flop findITerm CLK]
set leaf [$pin getNet]
if {$leaf eq "NULL"} {
    error "[$flop getName] has no clock already"
}
$pin disconnect
puts "case: [$flop getName] taken off [$leaf getName]"

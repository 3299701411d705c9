# ----------------------------------------------------------------------
# tile_flop_on_memory_clock.tcl    a spare flop clocked from a memory's clock net
# ----------------------------------------------------------------------

set expected_miss leaves

# The first spare flop moves to the clock net of the nearest memory
set flop NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[regexp {^spare_[a-z]\d\d_g?flop_\d+$} [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    error "no spare flop"
}
lassign [$flop getLocation] x y
set memory_net NULL
set nearest Inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$inst getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $nearest} {
        set memory_net [$clock getNet]
        set nearest    $distance
    }
}
if {$memory_net eq "NULL"} {
    error "no memory clock net"
}
set pin [$flop findITerm CLK]
set leaf [$pin getNet]
$pin disconnect
$pin connect $memory_net
puts "case: [$flop getName] moved from [expr {$leaf eq "NULL" ? "no net" : [$leaf getName]}] to [$memory_net getName]"

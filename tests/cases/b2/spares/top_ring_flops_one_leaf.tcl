# ----------------------------------------------------------------------
# top_ring_flops_one_leaf.tcl    both ring_clk spares on one leaf
# ----------------------------------------------------------------------

set expected_miss leaves

set ring {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_s\d\d_g?flop_\d+$} [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match *ring_clk [$net getName]]} {
        lappend ring $inst
    }
}
if {[llength $ring] < 2} {
    error "[llength $ring] spare flops on ring_clk leaves"
}
lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ring] first second
set leaf [[$first findITerm CLK] getNet]
[$second findITerm CLK] disconnect
[$second findITerm CLK] connect $leaf
puts "case: [$second getName] moved onto [$leaf getName] beside [$first getName]"

# ----------------------------------------------------------------------
# tile_slvt_share.tcl    every second cell swapped for its SLVT twin
# ----------------------------------------------------------------------

set expected_miss slvt_share

set swapped 0
set count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
    if {[incr count] % 2} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
    }
}
if {!$swapped} {
    error "no cell has an SLVT twin"
}
puts "swapped $swapped cells"

# ----------------------------------------------------------------------
# tile_hold_buffers.tcl    buffers named holdN until 10% of the area
# ----------------------------------------------------------------------

set expected_miss hold_buffers

# Renamed cells are strangers to the level's extraction, so this copy
# is extracted afresh
set case_parasitics extract

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Cell area as the check counts it, and the repair's own buffers
set total 0.0
set held  0.0
set named {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set total [expr {$total + [cell_area $inst]}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set held [expr {$held + [cell_area $inst]}]
    } elseif {[regexp {^(BUF|INV)} [$master getName]] && ![regexp {^(clk|clock)} [$inst getName]]} {
        lappend named $inst
    }
}

# Numbers far above the repair's own keep the new names apart
set count 0
foreach inst $named {
    if {$held >= 0.10 * $total} break
    $inst rename hold[expr {900000 + [incr count]}]
    set held [expr {$held + [cell_area $inst]}]
}
if {$held < 0.10 * $total} {
    error "buffers and inverters make [format %.1f [expr {100 * $held / $total}]]% only"
}
puts "named $count buffers holdN"

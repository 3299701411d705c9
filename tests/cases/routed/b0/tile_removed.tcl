# ----------------------------------------------------------------------
# tile_removed.tcl    5% of the cells removed
# ----------------------------------------------------------------------

set expected_miss touched

# Cells as the check counts them
set counted {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend counted $inst
    }
}
set goal [expr {int(ceil(0.05 * [llength $counted]))}]

# Every tenth logic cell off the clock nets. Memories, registers, clock
# gates and the clock tree stay, so that every clock pin is still timed.
proc on_clock_net {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set removed 0
set index   0
foreach inst $counted {
    if {$removed >= $goal} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] || [on_clock_net $inst]} continue
    if {[incr index] % 10} continue
    odb::dbInst_destroy $inst
    incr removed
}
if {$removed < $goal} {
    error "only $removed of $goal cells removed"
}
puts "removed $removed of [llength $counted] cells"

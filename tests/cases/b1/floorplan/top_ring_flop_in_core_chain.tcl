# ----------------------------------------------------------------------
# top_ring_flop_in_core_chain.tcl    ring mirror bit stitched into a core chain
# ----------------------------------------------------------------------

set expected_miss chain-clocks

# The highest bit of the ring stop's ERROR copy, on ring_clk
set ring_flop NULL
set highest   -1
foreach inst [$block getInsts] {
    if {[regexp {^u_ring_stop\.error_copy\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit > $highest
        && [$inst findITerm SI] ne "NULL"} {
        set ring_flop $inst
        set highest   $bit
    }
}
if {$ring_flop eq "NULL"} {
    error "no scan flop u_ring_stop.error_copy"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The scan input that a flop's output feeds, directly or through one
# repeater
proc next_scan_input {inst} {
    foreach iterm [[output_of $inst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm [[output_of $inst] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        foreach next [[output_of [$iterm getInst]] getITerms] {
            if {[$next isInputSignal] && [[$next getMTerm] getName] eq "SI"} { return $iterm }
        }
    }
    return NULL
}

# Out of the ring chain: its successor takes its scan input's net
set ring_input  [$ring_flop findITerm SI]
set ring_source [$ring_input getNet]
set ring_next   [next_scan_input $ring_flop]
if {$ring_next ne "NULL"} {
    $ring_next disconnect
    $ring_next connect $ring_source
}

# Into a core chain, after u_registers.mirror_error[0] on clk
set core_flop NULL
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.mirror_error\\?\[0\\?\]} [$inst getName]]} { set core_flop $inst }
}
if {$core_flop eq "NULL"} {
    error "no flop u_registers.mirror_error\[0\]"
}
set core_next [next_scan_input $core_flop]
if {$core_next eq "NULL"} {
    error "[$core_flop getName] feeds no scan input"
}
$core_next disconnect
$core_next connect [output_of $ring_flop]
$ring_input disconnect
$ring_input connect [output_of $core_flop]

# ----------------------------------------------------------------------
# top_chain_clock.tcl    ring chain's first flop moved onto the core clock
# ----------------------------------------------------------------------

set expected_miss chains

# The last chain is the ring domain's
set chains [llength [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? 1 : [continue]}}]]
set first  [[$block findBTerm "scan_in\[[expr {$chains - 1}]\]"] getNet]
foreach iterm [$first getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set clock [[$iterm getInst] findITerm CLK]
    }
}
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]

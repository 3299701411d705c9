# ----------------------------------------------------------------------
# tile_memory_lead.tcl    scale memory's clock buffer made a delay cell
# ----------------------------------------------------------------------

set expected_miss memory_lead

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} break
}
set driver {}
foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal]} {
        set driver [$term getInst]
    }
}
if {$driver eq ""} {
    error "no driver of [$inst getName]/clk"
}
$driver swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
puts "[$driver getName] drives [$inst getName]/clk as a delay cell"

# ----------------------------------------------------------------------
# bare_port.tcl    finish stage with one port's buffer taken out
# ----------------------------------------------------------------------

# Run as an extra of the finish stage; the port buffer check must stop
# it. The buffer of the first input port that has one is removed, and its
# loads join the port's net.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
    set cells  [[$term getNet] getITerms]
    set master [[[lindex $cells 0] getInst] getMaster]
    if {[llength $cells] == 1 && [string match BUF* [$master getName]]} break
}
set buffer [[lindex $cells 0] getInst]
foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} {
        set output [$pin getNet]
    }
}
foreach pin [$output getITerms] {
    if {[$pin getInst] ne $buffer} {
        $pin disconnect
        $pin connect [$term getNet]
    }
}
$buffer setDoNotTouch 0
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
puts "bare_port: the buffer of [$term getName] is taken out"

# ----------------------------------------------------------------------
# altered_gate.tcl    turns one NAND2 of the placed netlist into a NOR2
# ----------------------------------------------------------------------

set database [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^NAND2x1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        $inst swapMaster [$database findMaster NOR2x1_ASAP7_75t_$flavour]
        puts "altered [$inst getName]"
        break
    }
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_STEM).v
write_db $::env(VIEW_STEM).odb

# EQUIVALENCE NETLIST
# The RTL ties the scan outputs low, so they are taken off this copy, as they are off the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(VIEW_STEM).equiv.v

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
set stem $::env(VIEW_STEM)

# VIEWS
write_def $stem.def
write_verilog $stem.v

# EQUIVALENCE NETLIST
# The RTL ties the scan outputs low, so they are taken off this copy, as they are off the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $stem.equiv.v

set stem $::env(VIEW_STEM)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# SLOW CORNER
foreach lib [glob -nocomplain $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
        $::env(VIEW_BLOCK_LIB)] {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# VIEWS
write_def $stem.def
write_verilog $stem.v

# TIMING
# Behind a clock tree the clocks are propagated and the port budgets count from the mean arrival.
set parasitics $::env(VIEW_PARASITICS)
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
switch -- $parasitics {
    placement - tree { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $stem.spef
        read_spef $stem.spef
    }
}
set report [open $stem.timing.txt w]
puts $report "parasitics $parasitics"
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]]"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]]"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]]"
puts $report "total negative hold slack [format %.3f [sta::total_negative_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format summary -sort_by_slack >> $stem.timing.txt
report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format summary -sort_by_slack >> $stem.timing.txt
report_checks -path_delay max -group_path_count 30 -format end >> $stem.timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $stem.timing.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $stem.timing.txt
set report [open $stem.timing.txt a]
puts $report "\nslew, capacitance and fanout violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.timing.txt
if {$::clock_tree_built} { report_clock_skew >> $stem.timing.txt }

# EQUIVALENCE NETLIST
# The RTL ties the scan outputs low, so they are taken off this copy, as they are off the reference.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $stem.equiv.v

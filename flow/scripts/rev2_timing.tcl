set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(TIMING_CORNER)
set ::env(GRADE_ROLE) $corner

# DESIGN
# One corner a session, as sign-off times them. Parasitics are extracted from the ECO'd DEF, or read from
# TIMING_SPEF where it is set (sign-off's extraction of the same layout).
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_lef $platform/lef/sg13g2_tech.lef
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
read_def $::env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    set parasitics "read from $::env(TIMING_SPEF)"
    read_spef $::env(TIMING_SPEF)
} else {
    set parasitics "extracted from $::env(TIMING_DEF)"
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(TIMING_OUT).spef
    read_spef $::env(TIMING_OUT).spef
}

# NEW AND REROUTED PATHS
set new_nets [get_nets -quiet $::env(TIMING_NEW_NETS)]
set rerouted {}
foreach name [split [string trim [read [open $::env(TIMING_REROUTED)]]] "\n"] {
    if {![string match $::env(TIMING_NEW_NETS) $name]} { lappend rerouted $name }
}
set report [open $::env(TIMING_OUT) w]
puts $report "corner $corner, constraints $::env(TIMING_SDC), parasitics $parasitics"
proc worst {kind through} {
    if {![llength $through]} { return "none" }
    set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "none" }
    set path [lindex $paths 0]
    format "%.3f ns at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}
puts $report "new nets [llength $new_nets]: setup [worst max $new_nets], hold [worst min $new_nets]"
set rerouted_nets [get_nets -quiet $rerouted]
puts $report "rerouted nets [llength $rerouted]: setup [worst max $rerouted_nets], hold [worst min $rerouted_nets]"
puts $report "whole top: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"
puts $report "slew, capacitance and fanout violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
close $report
if {[llength $new_nets]} {
    report_checks -path_delay max -through $new_nets -group_path_count 3 -fields {slew cap fanout} >> $::env(TIMING_OUT)
    report_checks -path_delay min -through $new_nets -group_path_count 3 -fields {slew cap fanout} >> $::env(TIMING_OUT)
}
if {[llength $rerouted_nets]} {
    report_checks -path_delay max -through $rerouted_nets -group_path_count 3 >> $::env(TIMING_OUT)
    report_checks -path_delay min -through $rerouted_nets -group_path_count 3 >> $::env(TIMING_OUT)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_OUT)

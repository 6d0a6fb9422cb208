set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CORNERS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ROUTED PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef -corner slow $::env(ECO_OUTPUT).spef
read_spef -corner fast $::env(ECO_OUTPUT).spef
puts "before: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"

# SIZING AND HOLD REPAIR
# ECO_SIZES, where given, names a file of lines "instance cell": drivers that sign-off's slow corner shows over the
# slew limit after routing, each given a stronger cell of the same function before hold is repaired. A line whose
# instance is missing, or whose cell is not of the instance's kind, stops the stage. Sign-off reads the fast corner
# with 12% less capacitance than the extraction here, so hold is padded beyond zero.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_SIZES)] && $::env(ECO_SIZES) ne ""} {
    set sizes [open $::env(ECO_SIZES)]
    foreach line [split [read $sizes] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        lassign $line name cell
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "ECO_SIZES: no instance $name" }
        set old [[$inst getMaster] getName]
        if {[regsub {_[0-9]+$} $old ""] ne [regsub {_[0-9]+$} $cell ""]} { error "ECO_SIZES: $name is $old, not of $cell's kind" }
        if {![replace_cell $name $cell]} { error "ECO_SIZES: $name not changed to $cell" }
        puts "sized: $name $old -> $cell"
    }
    close $sizes
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUTPUT).drc.rpt

# ANTENNAS
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(ECO_OUTPUT).drc.rpt
}
check_antennas

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef -corner slow $::env(ECO_OUTPUT).spef
read_spef -corner fast $::env(ECO_OUTPUT).spef
puts "after: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]]"
write_db $::env(ECO_OUTPUT)

set corner $::env(ABSTRACT_CORNER)
set stem $::env(ABSTRACT_STEM)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_libs/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# ONE CORNER
foreach lib [dict get $libs $corner] { read_liberty $lib }

# A level with hardened blocks reads their views of the same corner.
if {[info exists ::env(ABSTRACT_BLOCK_LIBS)]} {
    foreach pattern $::env(ABSTRACT_BLOCK_LIBS) { read_liberty [string map [list CORNER $corner] $pattern] }
}
read_db $::env(ABSTRACT_ODB)

# The routed level is timed behind its tree, with the port budgets from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A level handed on is modelled on sign-off's extraction of its corner (ABSTRACT_SPEF, CORNER in the name), so that
# its views time as sign-off did.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef [string map [list CORNER $corner] $::env(ABSTRACT_SPEF)]
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stem.spef
    read_spef $stem.spef
}

# The clock reaches the level's clk pin with a latency of its own, so none is counted here.
set_clock_latency -source 0 [all_clocks]

# VIEWS
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design ${stem}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
}

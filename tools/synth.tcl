# SETTINGS FROM MAKE
set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set sdc        $env(SYNTH_SDC)
set netlist    $env(SYNTH_OUT)
set reports    $env(SYNTH_REPORTS)
set stages     $env(SYNTH_STAGES)
set macro_libs [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]
set macro_lefs [expr {[info exists env(SYNTH_MACRO_LEFS)] ? $env(SYNTH_MACRO_LEFS) : ""}]
set boxes      [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set resets     $env(SYNTH_RESETS)
set threads    [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set platform   $env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# LIBRARIES
# The slow corner sets the clock; macros come last because the first file gives the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $macro_libs { read_liberty $lib }
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs { read_lef -library $lef }

# CELL CHOICE
# Scan flops are left to the scan step, which swaps every flop after the floorplan.
set_dont_use {sg13g2_sdfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names, polarity and count, so that equivalence and the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach box $boxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$sources
set_reset_inputs $resets

# CONSTRAINTS
# The SDC sources the grade settings under build/, which is a link out of the project, and the sign-off command's SDC procedures.
set env(DESIGN_DIR) [file dirname [file normalize build/grade/grade.sdc]]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages

# RESULTS
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist

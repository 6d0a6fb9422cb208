# SETTINGS FROM MAKE
foreach name {ARRIVAL_CORNER ARRIVAL_NETLIST ARRIVAL_LEFS ARRIVAL_BLOCK_LIB ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set corner $::env(ARRIVAL_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# DESIGN
foreach lef [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef] \
        $::env(ARRIVAL_LEFS)] {
    read_lef $lef
}
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_liberty $::env(ARRIVAL_BLOCK_LIB)
read_verilog $::env(ARRIVAL_NETLIST)
link_design rdc_top
read_spef $::env(ARRIVAL_SPEF)

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them: one corner in the session, the grade following it, the tree built.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }

# REFERENCE REGISTERS
# The register that sign-off's at_mean_arrival picks for each clock, with its rising clock arrival at both ends of the variation.
set out [open $::env(ARRIVAL_OUT) w]
puts $out "# Clock arrivals at the reference registers of [file tail $::env(ARRIVAL_SDC)], $corner corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[set at [lsearch -exact $words -reference_pin]] < 0} {
        puts "Error: at_mean_arrival $name names no register; the tree is not seen"
        exit 1
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value]} {
            puts "Error: no clock arrival at [get_full_name $pin]"
            exit 1
        }
    }
    puts $out [list dict set arrivals $name [dict create pin [get_full_name $pin] early $early late $late \
        mean [expr {($early + $late) / 2}]]]
}
close $out
puts "arrivals: [file tail $::env(ARRIVAL_OUT)] written"

# SETTINGS FROM MAKE
# TIMING_SIGNOFF set to 1 reads constraints that need the sign-off helper, as sign-off reads them. TIMING_ROOT, when
# set, is the only folder outside the kit that the session may read.
foreach name {TIMING_CORNER TIMING_NETLIST TIMING_LEFS TIMING_BLOCK_LIB TIMING_SPEF TIMING_SDC TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff_timing: $name is not set"
        exit 1
    }
}
set corner $::env(TIMING_CORNER)
set inputs [concat $::env(TIMING_NETLIST) $::env(TIMING_LEFS) $::env(TIMING_BLOCK_LIB) $::env(TIMING_SPEF) $::env(TIMING_SDC)]
foreach path $inputs {
    if {![file readable $path]} {
        puts "FAIL handoff_timing $corner: cannot read $path"
        exit 1
    }
    if {[info exists ::env(TIMING_ROOT)] && $::env(TIMING_ROOT) ne ""} {
        set root [file normalize $::env(TIMING_ROOT)]
        if {[string first $root/ [file normalize $path]] != 0} {
            puts "FAIL handoff_timing $corner: $path lies outside $::env(TIMING_ROOT)"
            exit 1
        }
    }
}

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libs $corner]} {
    puts "FAIL handoff_timing: corner $corner is not one of [dict keys $libs]"
    exit 1
}

# DESIGN
foreach lef [concat [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef] \
        $::env(TIMING_LEFS)] {
    read_lef $lef
}
foreach lib [dict get $libs $corner] { read_liberty $lib }
read_liberty $::env(TIMING_BLOCK_LIB)
read_verilog $::env(TIMING_NETLIST)
link_design rdc_top
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
if {[info exists ::env(TIMING_SIGNOFF)] && $::env(TIMING_SIGNOFF) eq "1"} {
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
} else {
    unset -nocomplain ::env(SIGNOFF_ROLE) ::env(GRADE_ROLE)
    set ::rdc_top_corner $corner
}
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] { set_propagated_clock $clock }

# PORT SLACKS
# The worst setup and hold path from each input and to each output; a port with no timed path is listed as none.
set out [open $::env(TIMING_OUT) w]
puts $out "# [file tail $::env(TIMING_SDC)] at the $corner corner: direction, port, setup slack, hold slack (ns)"
set count 0
foreach {direction ports option} [list input [all_inputs -no_clocks] -from output [all_outputs] -to] {
    foreach port [lsort [lmap port $ports { get_full_name $port }]] {
        set row [list $direction $port]
        foreach side {max min} {
            set path [lindex [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] 0]
            if {$path eq ""} {
                lappend row none
            } else {
                lappend row [format %.6f [get_property $path slack]]
                incr count
            }
        }
        puts $out [join $row \t]
    }
}
close $out
if {$count == 0} {
    puts "FAIL handoff_timing $corner: no timed path at any port"
    exit 1
}
puts "handoff_timing $corner: $count port slacks in [file tail $::env(TIMING_OUT)]"
exit 0

# SETTINGS FROM MAKE
# SKEW_ODB with SKEW_PARASITICS tree (placement estimate) or extracted (SKEW_SPEF); SKEW_CORNER slow or fast.
set report $::env(SKEW_REPORT)
set corner $::env(SKEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
switch -- $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram}_slow_1p08V_125C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram}_fast_1p32V_m55C.lib
    }
}
read_db $::env(SKEW_ODB)
set ::env(GRADE_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(SKEW_PARASITICS) eq "extracted"} {
    read_spef $::env(SKEW_SPEF)
} else {
    estimate_parasitics -placement
}

# SRAM CLOCK AGAINST ITS OUTPUT REGISTERS
# Late rising arrivals at the SRAM's clock pin and at the clock pins of the registers that its outputs load. A
# register clocked later than the SRAM gives the read path that much more time.
set out [open $report w]
puts $out "SRAM clock skew at the $corner corner, from $::env(SKEW_ODB) with parasitics $::env(SKEW_PARASITICS)"
puts $out [format "%-30s %8s %8s %8s %8s  %s" SRAM "A_CLK" "earliest" "latest" "skew" "last buffers (SRAM's first)"]
set status 0
foreach macro [get_cells -filter "is_memory"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    set sram_arrival [get_property $clock_pin arrival_max_rise]
    set registers {}
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load lib_pin_name] eq "D"} { lappend registers $cell }
        }
    }
    if {![llength $registers]} {
        puts "FAIL SRAM clock skew: $name has no output registers"
        set status 1
        continue
    }
    set arrivals {}
    set drivers {}
    foreach register [lsort -unique $registers] {
        set pin [get_pins [get_full_name $register]/CLK]
        lappend arrivals [get_property $pin arrival_max_rise]
        set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
        if {$driver ni $drivers} { lappend drivers $driver }
    }
    set sram_driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
    set drivers [concat [list $sram_driver] [lsearch -all -inline -not -exact $drivers $sram_driver]]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $out [format "%-30s %8.3f %8.3f %8.3f %+8.3f  %s" $name $sram_arrival $earliest $latest \
        [expr {$earliest - $sram_arrival}] [join $drivers " "]]
    puts "SRAM clock skew $name: A_CLK [format %.3f $sram_arrival], output registers [format %.3f $earliest] to [format %.3f $latest] ns, [llength [lsort -unique $registers]] registers on [llength $drivers] leaves"
}
puts $out "skew: earliest output register clock less the SRAM's"
close $out
exit $status

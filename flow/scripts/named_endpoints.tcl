# SETTINGS FROM MAKE
# NAMED_LEVEL is rdc_lane or rdc_top. The design is NAMED_NETLIST (a synthesized netlist, timed without wires) or
# NAMED_ODB (a saved stage), with NAMED_PARASITICS placement, tree or extracted (NAMED_SPEF).
set level $::env(NAMED_LEVEL)
set report $::env(NAMED_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set from_netlist [expr {[info exists ::env(NAMED_NETLIST)] && $::env(NAMED_NETLIST) ne ""}]

# SLOW CORNER
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(NAMED_BLOCK_LIB)] && $::env(NAMED_BLOCK_LIB) ne ""} {
    read_liberty $::env(NAMED_BLOCK_LIB)
}
if {$from_netlist} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $::env(NAMED_LEFS) { read_lef $lef }
    read_verilog $::env(NAMED_NETLIST)
    link_design $level
    set parasitics none
} else {
    read_db $::env(NAMED_ODB)
    set parasitics $::env(NAMED_PARASITICS)
}
set ::env(GRADE_ROLE) slow
set ::clock_tree_built [expr {$parasitics in {tree extracted}}]
read_sdc $::env(NAMED_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
switch -- $parasitics {
    none {}
    placement - tree { estimate_parasitics -placement }
    extracted { read_spef $::env(NAMED_SPEF) }
    default {
        puts "FAIL named endpoints: parasitics $parasitics unknown"
        exit 1
    }
}

# ENDPOINT GROUPS
# Each group is a name, the registers or ports that start its paths (empty for any start) and the data pins or ports
# that end them. The asynchronous resets are left out, because before the tree their nets have no buffers.
proc registers {patterns} {
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
            lappend pins $pin
        }
    }
    return $pins
}

if {$level eq "rdc_lane"} {
    set groups [list \
        [list "DET_COUNT increment" {} [data_pins [registers {u_regs.det_count*}]]] \
        [list "other revision 1 counters" {} [data_pins [registers {u_regs.slips_north* u_regs.slips_south* u_regs.skips* u_regs.stuffs*}]]] \
        [list "revision 1 read data" {} [data_pins [registers {u_regs.rb_rdata*}]]] \
        [list "deskew SRAM read" [registers {u_deskew.u_sram_even.u_macro u_deskew.u_sram_odd.u_macro}] \
            [data_pins [registers {u_deskew.even_word* u_deskew.odd_word*}]]] \
        [list "canceller into branch metric" [registers {u_front.u_canceller.*}] [data_pins [registers {u_viterbi.u_branch.*}]]] \
        [list "add-compare-select" [registers {u_viterbi.g_state*.u_acs.*}] [data_pins [registers {u_viterbi.g_state*.u_acs.*}]]] \
    ]
} else {
    set groups [list \
        [list "OVERFLOW_COUNT" {} [data_pins [registers {u_regbus.overflow_count*}]]] \
        [list "other revision 1 counters" {} [data_pins [registers {u_regbus.missing_count* u_regbus.sector_count*}]]] \
        [list "revision 1 read data" {} [data_pins [registers {u_regbus.word_low* u_regbus.word_high* u_regbus.low_full* u_regbus.bus_rdata*}]]] \
        [list "AFE code launch" {} [get_ports {afe_gain[*] afe_offset[*]}]] \
        [list "AFE sample capture" [get_ports {afe_sample[*]}] {}] \
    ]
}
# Before placement the reset synchronizers' outputs have no buffers, so the whole level is timed only from a layout.
if {!$from_netlist} {
    lappend groups [list "whole level" {} [concat [data_pins [registers *]] [all_outputs]]]
}

# SLACKS
set out [open $report w]
set source [expr {$from_netlist ? "netlist $::env(NAMED_NETLIST), no wires, ideal clocks" : "$::env(NAMED_ODB), parasitics $parasitics"}]
puts $out "Named endpoints of $level at the slow corner, functional mode"
puts $out "From $source; constraints $::env(NAMED_SDC)"
puts $out ""
puts $out [format "%-30s %6s %9s  %s" group pins slack "worst path"]
set faults 0
set details {}
foreach group $groups {
    lassign $group name starts ends
    set options {}
    if {[llength $starts]} { lappend options -from $starts }
    if {[llength $ends]} { lappend options -to $ends }
    if {![llength $ends] && ![llength $starts]} {
        puts "FAIL named endpoints: group $name matches no register or port"
        incr faults
        continue
    }
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL named endpoints: group $name has no timed path"
        incr faults
        continue
    }
    # One path comes back for each path group (clock), so the worst of them is taken.
    set path [lindex [lsort -real -index 1 [lmap candidate $paths { list $candidate [get_property $candidate slack] }]] 0 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set count [expr {[llength $ends] ? [llength $ends] : "-"}]
    puts $out [format "%-30s %6s %9.3f  %s -> %s" $name $count $slack $start $end]
    lappend details $name $options
}
close $out

# WORST PATH OF EACH GROUP
set detail_file [file rootname $report].paths.txt
set detail [open $detail_file w]
close $detail
foreach {name options} $details {
    set detail [open $detail_file a]
    puts $detail "\n=== $name"
    close $detail
    report_checks {*}$options -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $detail_file
}

if {$faults} {
    puts "FAIL named endpoints of $level: $faults groups could not be timed"
    exit 1
}
puts "PASS named endpoints of $level: report $report"
exit 0

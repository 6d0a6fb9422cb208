# PORT REGISTER LATENCY
# At one corner and in the functional mode, every register on a port path of a level must have its clock within
# 500 ps of the mean arrival of that clock at the level's own registers, and at the top the AFE registers' clock
# latency must stay within what the AFE budget leaves of the clk period at the slow corner (design plan, "Clocks").
# Arrivals are the late rising arrivals at the registers' clock pins, with the tree propagated over
# sign-off's extracted parasitics. Macros (the SRAMs, and the lanes at the top) are left out of the mean and of the
# port registers: the lane's own run judges its side of each lane port.

# SETTINGS FROM MAKE
# The layout is LATENCY_ODB with LATENCY_SPEF; a netlist (LATENCY_NETLIST, no parasitics) serves the check's own test.
foreach name {LATENCY_LEVEL LATENCY_CORNER LATENCY_SDC LATENCY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL port_latency: $name is not set"
        exit 1
    }
}
set level $::env(LATENCY_LEVEL)
set corner $::env(LATENCY_CORNER)
set report $::env(LATENCY_REPORT)
set from_netlist [expr {[info exists ::env(LATENCY_NETLIST)] && $::env(LATENCY_NETLIST) ne ""}]
set inputs [expr {$from_netlist ? {LATENCY_NETLIST LATENCY_SDC} : {LATENCY_ODB LATENCY_SPEF LATENCY_SDC}}]
foreach name $inputs {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL port_latency: $name is not set"
        exit 1
    }
}
foreach name $inputs {
    if {![file readable $::env($name)]} {
        puts "FAIL port_latency $level $corner: cannot read $::env($name)"
        exit 1
    }
}
set spread_limit 0.5

# LIBRARIES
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
    default {
        puts "FAIL port_latency: corner $corner is neither slow nor fast"
        exit 1
    }
}
if {[info exists ::env(LATENCY_BLOCK_LIB)] && $::env(LATENCY_BLOCK_LIB) ne ""} {
    read_liberty $::env(LATENCY_BLOCK_LIB)
}
if {$from_netlist} {
    read_verilog $::env(LATENCY_NETLIST)
    link_design $level
} else {
    read_db $::env(LATENCY_ODB)
}
set ::env(GRADE_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
if {!$from_netlist} {
    read_spef $::env(LATENCY_SPEF)
}
set source [expr {$from_netlist ? "netlist $::env(LATENCY_NETLIST), no parasitics" : "layout $::env(LATENCY_ODB), parasitics $::env(LATENCY_SPEF)"}]

# REGISTERS
# Flip-flops of the level (macros left out), by clock.
proc ::is_flop_clock {pin} {
    set cell [get_cells -of_objects $pin]
    expr {![get_property [get_lib_cells -of_objects $cell] is_memory] && [string match sg13g2_* [get_property $cell ref_name]]}
}
set faults {}
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[::is_flop_clock $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} continue
    set sum 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            lappend faults "clock $name: no arrival at [get_full_name $pin]"
            continue
        }
        dict set arrivals [get_full_name $pin] $arrival
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [llength $pins]}]
    dict set means $name $mean
    lappend lines [format "clock %-5s %6d registers, mean arrival %.3f ns" $name [llength $pins] $mean]
}
if {![info exists means]} {
    puts "FAIL port_latency $level $corner: no clocked registers found"
    exit 1
}

# PORT REGISTERS
# Ends of timed paths from the inputs and starts of timed paths to the outputs, on the level's own flip-flops; the
# asynchronous reset pins are left out.
set port_registers [dict create]
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set pin [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
        if {[get_property $pin is_port]} continue
        # A reset input reaches every register through its asynchronous pin; that is no port budget.
        if {[regexp {^(RESET_B|SET_B)$} [get_property $pin lib_pin_name]]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] || ![string match sg13g2_* [get_property $cell ref_name]]} continue
        set clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
        if {![llength $clock_pins]} continue
        set clock [get_name [get_property $path [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]]
        dict set port_registers [get_full_name [lindex $clock_pins 0]] $clock
    }
}
if {![dict size $port_registers]} {
    puts "FAIL port_latency $level $corner: no register on a port path"
    exit 1
}

# JUDGEMENT
set worst [dict create]
foreach {pin clock} $port_registers {
    if {![dict exists $arrivals $pin] || ![dict exists $means $clock]} {
        lappend faults "port register $pin has no arrival on clock $clock"
        continue
    }
    set offset [expr {[dict get $arrivals $pin] - [dict get $means $clock]}]
    if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
        dict set worst $clock [list $offset $pin]
    }
    if {abs($offset) > $spread_limit} {
        lappend faults [format "%s on %s is %+.3f ns from the mean" $pin $clock $offset]
    }
}
foreach {clock entry} $worst {
    lassign $entry offset pin
    set count [llength [lmap {p c} $port_registers { expr {$c eq $clock ? $p : [continue]} }]]
    lappend lines [format "clock %-5s %6d port registers, farthest %+.3f ns from the mean at %s" $clock $count $offset $pin]
}

# AFE REGISTERS
# The top's AFE capture and launch registers: the budget runs from the clk pin, so their latency itself counts.
if {$level eq "rdc_top"} {
    set afe {}
    foreach pin [dict keys $arrivals] {
        if {[string match u_afe* $pin]} { lappend afe [list [dict get $arrivals $pin] $pin] }
    }

    # AFE limit
    # What the clk period leaves after the AFE's output budget and the setup uncertainty holds a code register's
    # clock latency, its clock-to-output delay and its path to the pin.
    set launch_allowance 0.80 ;# clock-to-output about 0.5 ns, output buffer and wire about 0.3 ns, both derated
    set afe_limit ""
    set clk [get_clocks -quiet clk]
    if {![llength $clk]} {
        lappend faults "no clock clk in $::env(LATENCY_SDC)"
    } else {
        set period [get_property $clk period]
        set afe_ports [get_ports -quiet {afe_gain[*] afe_offset[*]}]
        if {[llength $afe_ports]} {
            # The budget and the uncertainty are read from the timer's checks at the AFE pins: the margin of an output
            # check is its output delay, and the rest of what its required time falls short of the edge is uncertainty.
            set checked [dict create]
            foreach path [find_timing_paths -to $afe_ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
                if {![$path is_output_delay] || [get_name [get_property $path endpoint_clock]] ne "clk"} continue
                set port [get_full_name [get_property $path endpoint]]
                set edge [sta::time_sta_ui [$path target_clk_time]]
                set margin [$path margin]
                set uncertainty [sta::time_sta_ui [expr {[$path target_clk_arrival] - $margin - [$path required]}]]
                dict set checked $port [list [sta::time_sta_ui $margin] $uncertainty]
                if {abs($edge - $period) > 0.001} {
                    lappend faults [format "AFE port %s is checked %.3f ns after launch, not one clk period" $port $edge]
                }
            }
            foreach port $afe_ports {
                if {![dict exists $checked [get_full_name $port]]} {
                    lappend faults "AFE port [get_full_name $port] has no maximum output delay on clk"
                }
            }
            if {[dict size $checked]} {
                set afe_budget [tcl::mathfunc::max {*}[lmap entry [dict values $checked] { lindex $entry 0 }]]
                set uncertainty [tcl::mathfunc::max {*}[lmap entry [dict values $checked] { lindex $entry 1 }]]
                set terms "output delay and setup uncertainty at [dict size $checked] AFE pins"
            }
        } else {
            # Small test netlists have no AFE pins: the budget is then the specification's 65% of the period, rounded
            # up to 10 ps, with its 0.22 ns setup uncertainty.
            set afe_budget [expr {ceil(65.0 * $period - 1e-6) / 100.0}]
            set uncertainty 0.22
            set terms "65% budget and 0.22 ns uncertainty, no AFE pins"
        }
        if {[info exists afe_budget]} {
            set afe_limit [expr {round(1000.0 * ($period - $afe_budget - $uncertainty - $launch_allowance)) / 1000.0}]
            set derivation [format "limit %.3f ns at the slow corner = clk %.3f - AFE budget %.3f - uncertainty %.3f\
                - launch %.3f; %s" $afe_limit $period $afe_budget $uncertainty $launch_allowance $terms]
        }
    }

    # AFE latency
    if {![llength $afe]} {
        lappend faults "no AFE register found"
    } elseif {$afe_limit ne ""} {
        set latest [lindex [lsort -real -index 0 $afe] end]
        lappend lines [format "AFE registers %d, latest clock %.3f ns at %s (%s)" [llength $afe] {*}$latest $derivation]
        if {$corner eq "slow"} {
            foreach entry $afe {
                if {[lindex $entry 0] > $afe_limit} {
                    lappend faults [format "AFE register %s has a clock latency of %.3f ns, over the limit of %.3f ns" \
                        [lindex $entry 1] [lindex $entry 0] $afe_limit]
                }
            }
        }
    }
}

set out [open $report w]
puts $out "Port register latency of $level at the $corner corner, functional mode"
puts $out "From the $source; constraints $::env(LATENCY_SDC)"
puts $out "Limit: every port register within $spread_limit ns of its clock's mean arrival"
puts $out ""
foreach line $lines { puts $out $line }
puts $out ""
foreach fault $faults { puts $out "FAULT $fault" }
close $out

set summary "$level $corner: [join $lines {; }]; report $report"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "FAIL $fault" }
    if {[llength $faults] > 20} { puts "FAIL ... [expr {[llength $faults] - 20}] more faults" }
    puts "FAIL port_latency $summary"
    exit 1
}
puts "PASS port_latency $summary"
exit 0

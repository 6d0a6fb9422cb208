# SETTINGS FROM MAKE
# TIMING_SIGNOFF set to 1 reads constraints that need sign-off's SDC procedures, as sign-off reads them. TIMING_ROOT, when
# set, is the only folder outside the kit that the session may read. Without a netlist, the block is timed from its
# own Liberty (TIMING_BLOCK_LIB, with its abstract in TIMING_LEFS) inside a wrapper that passes every pin to a port.
foreach name {TIMING_CORNER TIMING_LEFS TIMING_BLOCK_LIB TIMING_SDC TIMING_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL handoff_timing: $name is not set"
        exit 1
    }
}
set corner $::env(TIMING_CORNER)
set netlist [expr {[info exists ::env(TIMING_NETLIST)] ? $::env(TIMING_NETLIST) : ""}]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
if {($netlist eq "") != ($spef eq "")} {
    puts "FAIL handoff_timing: a netlist needs its parasitics, and a Liberty model neither"
    exit 1
}
set inputs [concat $netlist $::env(TIMING_LEFS) $::env(TIMING_BLOCK_LIB) $spef $::env(TIMING_SDC)]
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
if {$netlist ne ""} {
    read_verilog $netlist
    link_design rdc_top
    read_spef $spef
} else {
    # WRAPPER
    # Ports named as the block's pins, buses whole, from the abstract's signal pins.
    set pins {}
    set file [open [lindex $::env(TIMING_LEFS) end]]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set name $pin }
        if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} { dict set pins $name direction [string tolower $direction] }
        if {[regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} { dict unset pins $name }
    }
    close $file
    set buses {}
    set bits {}
    dict for {pin entry} $pins {
        set base $pin
        set index ""
        regexp {^(.+)\[(\d+)\]$} $pin -> base index
        dict set buses $base direction [dict get $entry direction]
        if {$index ne ""} { dict lappend bits $base $index }
    }
    set wrapper [file rootname $::env(TIMING_OUT)].wrapper.v
    set file [open $wrapper w]
    puts $file "module rdc_top_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base entry} $buses {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [lsort -integer [dict get $bits $base]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        puts $file "  [dict get $entry direction] $range$base;"
    }
    puts $file "  rdc_top u_block ([join [lmap base [dict keys $buses] { format .%s(%s) $base $base }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design rdc_top_wrapper
}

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
            set path [lindex [find_timing_paths $option [get_ports $port] -path_delay $side -sort_by_slack -group_path_count 1 \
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

# TRACE
# With TIMING_TRACE_PORTS set, each port's worst hold and setup path goes into TIMING_TRACE_OUT, cell by cell.
if {[info exists ::env(TIMING_TRACE_PORTS)] && $::env(TIMING_TRACE_PORTS) ne ""} {
    set trace [open $::env(TIMING_TRACE_OUT) w]
    puts $trace "# [file tail $::env(TIMING_SDC)] at the $corner corner on [expr {$netlist ne {} ? [file tail $netlist] : [file tail $::env(TIMING_BLOCK_LIB)]}]"
    close $trace
    foreach port $::env(TIMING_TRACE_PORTS) {
        foreach side {min max} {
            set trace [open $::env(TIMING_TRACE_OUT) a]
            puts $trace "\n### $port [expr {$side eq {min} ? {hold} : {setup}}]"
            close $trace
            report_checks -from [get_ports $port] -path_delay $side -format full_clock_expanded \
                -fields {slew cap input_pins fanout} -digits 4 >> $::env(TIMING_TRACE_OUT)
        }
    }
}
if {$count == 0} {
    puts "FAIL handoff_timing $corner: no timed path at any port"
    exit 1
}
puts "handoff_timing $corner: $count port slacks in [file tail $::env(TIMING_OUT)]"
exit 0

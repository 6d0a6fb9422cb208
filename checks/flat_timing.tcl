# SETTINGS FROM MAKE
foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL flat_timing: $name is not set"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC} {
    if {![file readable $::env($name)]} {
        puts "FAIL flat_timing $corner: cannot read $::env($name)"
        exit 1
    }
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
switch -- $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram}_slow_1p08V_125C.lib
        set side max
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram}_fast_1p32V_m55C.lib
        set side min
    }
    default {
        puts "FAIL flat_timing: corner $corner is neither slow nor fast"
        exit 1
    }
}

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rdc_top
read_spef $::env(FLAT_TOP_SPEF)
set lane_cells [get_cells -filter "ref_name == rdc_lane" *]
set lanes [lsort [lmap cell $lane_cells { get_full_name $cell }]]
if {[llength $lanes] != 4} {
    puts "FAIL flat_timing $corner: [llength $lanes] lane instances"
    exit 1
}
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The grade's derates follow the corner of the session. The port budgets count from the mean clock arrival behind the
# built tree, as in sign-off, so the constraints are read with the tree marked as built.
set ::env(GRADE_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics counts only where its net has loads; port buffers left dangling by the scan stitch do not.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL flat_timing $corner: the annotation report could not be read"
    exit 1
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        puts "FAIL flat_timing $corner: unannotated driver $name is neither a pin nor a port"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads]} { incr unannotated } else { incr dangling }
}

# BOUNDARY PATHS
# Paths through the lanes' pins, sorted by where they start and end.
set boundary [get_pins -of_objects $lane_cells]
proc place_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_lane\d)/} $name -> lane]} { return $lane }
    return top
}
set worst [dict create]
foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set from [place_of [get_property $path startpoint]]
    set to [place_of [get_property $path endpoint]]
    if {$from eq $to} continue
    set slack [get_property $path slack]
    set key "$from -> $to"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# REGISTER PATHS AND PORT PATHS
# The constraints measure the port budgets from the mean clock arrival of the registers in view. Read flat, those are
# the lanes' registers as well as the top's, so the reference is not the one the top's sign-off uses (the top's own
# registers, the lanes seen by their timing views); port paths are therefore listed here and judged by each level's
# sign-off. Flat timing judges every path between registers, across the lanes' boundaries or not.
proc ::port_path {path} {
    expr {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]}
}
set reg_wns ""
set reg_tns 0.0
set port_wns ""
set port_worst ""
foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 20000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[::port_path $path]} {
        if {$port_wns eq "" || $slack < $port_wns} {
            set port_wns $slack
            set port_worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
        continue
    }
    if {$reg_wns eq "" || $slack < $reg_wns} { set reg_wns $slack }
    if {$slack < 0} { set reg_tns [expr {$reg_tns + $slack}] }
}
if {$reg_wns eq ""} {
    puts "FAIL flat_timing $mode $corner: no timed path between registers"
    exit 1
}
set wns $reg_wns
set tns $reg_tns
set check [expr {$side eq "max" ? "setup" : "hold"}]
set out [open $report w]
puts $out "Flat timing of rdc_top in the $mode mode at the $corner corner, $check"
puts $out "Top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF)"
puts $out "Lanes: $::env(FLAT_LANE_NETLIST), $::env(FLAT_LANE_SPEF) on [join $lanes {, }]"
puts $out "Constraints: $::env(FLAT_SDC)"
puts $out ""
puts $out [format "Paths between registers: WNS %.3f ns, TNS %.3f ns; loaded drivers without parasitics %d, dangling %d" \
    $wns $tns $unannotated $dangling]
if {$port_wns ne ""} {
    puts $out [format "Port paths, not judged here (budgets from the flat view's mean arrival): worst %.3f ns, %s" \
        $port_wns $port_worst]
}
puts $out ""
puts $out [format "%-18s %9s  %s" crossing "slack ns" "worst path"]
dict for {key entry} $worst {
    lassign $entry slack from to
    puts $out [format "%-18s %9.3f  %s to %s" $key $slack $from $to]
}
puts $out ""
close $out
sta::redirect_file_append_begin $report
report_checks -path_delay $side -through $boundary -group_path_count 5 -fields {slew cap} -digits 3
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

set faults {}
if {$wns < 0} { lappend faults [format "%s WNS %.3f ns" $check $wns] }
if {$unannotated > 0} { lappend faults "$unannotated drivers without parasitics" }
if {[dict size $worst] == 0} { lappend faults "no path crosses a lane boundary" }
set crossing 0
if {[dict size $worst]} {
    set crossing [tcl::mathfunc::min {*}[lmap entry [dict values $worst] { lindex $entry 0 }]]
}
set summary [format "%s %s %s register paths WNS %.3f ns TNS %.3f ns, worst boundary path %.3f ns; report %s" \
    $mode $corner $check $wns $tns $crossing $report]
if {[llength $faults]} {
    foreach fault $faults { puts "FAIL $fault" }
    puts "FAIL flat_timing $summary"
    exit 1
}
puts "PASS flat_timing $summary"
exit 0

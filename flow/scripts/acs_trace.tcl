# SETTINGS FROM MAKE
# TRACE_DEF and TRACE_SPEF are one layout and its sign-off parasitics at the slow corner. TRACE_PAIR_REPORT, when set,
# is another layout's report of this script, whose worst start register and end pin are traced here too.
foreach name {TRACE_LABEL TRACE_DEF TRACE_SPEF TRACE_SDC TRACE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL acs trace: $name is not set"
        exit 1
    }
}
foreach path [list $::env(TRACE_DEF) $::env(TRACE_SPEF) $::env(TRACE_SDC)] {
    if {![file readable $path]} {
        puts "FAIL acs trace $::env(TRACE_LABEL): cannot read $path"
        exit 1
    }
}
set pairs {}
if {[info exists ::env(TRACE_PAIR_REPORT)] && $::env(TRACE_PAIR_REPORT) ne ""} {
    set file [open $::env(TRACE_PAIR_REPORT)]
    set found [dict create]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] label key value
        if {$label eq "worst" && $key in {start end}} { dict set found $key $value }
    }
    close $file
    if {[dict size $found] != 2} {
        puts "FAIL acs trace $::env(TRACE_LABEL): no worst path in $::env(TRACE_PAIR_REPORT)"
        exit 1
    }
    set pairs [list [dict get $found start] [dict get $found end]]
}

# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_def $::env(TRACE_DEF)
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(TRACE_SPEF)

# ACS REGISTERS
# The group as the named endpoints define it: its registers start the paths, their data pins end them.
set registers {}
foreach cell [get_cells -quiet u_viterbi.g_state*.u_acs.*] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} { lappend registers $cell }
}
set ends {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
        lappend ends $pin
    }
}
if {![llength $registers] || ![llength $ends]} {
    puts "FAIL acs trace $::env(TRACE_LABEL): no ACS registers"
    exit 1
}
set register_by_name [dict create]
foreach cell $registers { dict set register_by_name [get_full_name $cell] $cell }
set end_by_name [dict create]
foreach pin $ends { dict set end_by_name [get_full_name $pin] $pin }

# PATH FIGURES
# Each step of a path is a cell arc (into an output pin) or a wire (into an input pin). Wire length is the Manhattan
# distance between the two pins' centres.
proc pin_centre {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

proc path_figures {label end launch} {
    set points [get_property $end points]
    set previous ""
    set cell_delay 0.0
    set wire_delay 0.0
    set wire_length 0.0
    set stages 0
    set sizes [dict create]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous last_pin last_arrival
            set step [expr {$arrival - $last_arrival}]
            if {[get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $step}]
                incr stages
                set cell [get_cells -of_objects $pin]
                dict incr sizes [get_property [get_lib_cells -of_objects $cell] name]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
                set wire_length [expr {$wire_length + [distance [pin_centre $last_pin] [pin_centre $pin]]}]
            }
        }
        set previous [list $pin $arrival]
    }
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property $end endpoint]
    set clock_to_q [expr {[get_property [lindex $points 0] arrival] - $launch}]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $end slack]
    set lines {}
    lappend lines [list $label start [get_full_name [get_cells -of_objects $start_pin]]]
    lappend lines [list $label end [get_full_name $end_pin]]
    lappend lines [list $label slack [format %.3f $slack]]
    lappend lines [list $label arrival [format %.3f $arrival]]
    lappend lines [list $label required [format %.3f [expr {$arrival + $slack}]]]
    lappend lines [list $label data_delay [format %.3f [expr {$arrival - $launch}]]]
    lappend lines [list $label clock_to_q [format %.3f $clock_to_q]]
    lappend lines [list $label cell_delay [format %.3f $cell_delay]]
    lappend lines [list $label wire_delay [format %.3f $wire_delay]]
    lappend lines [list $label stages $stages]
    lappend lines [list $label wire_length [format %.1f $wire_length]]
    lappend lines [list $label register_distance [format %.1f [distance [pin_centre $start_pin] [pin_centre $end_pin]]]]
    lappend lines [list $label cells [join [lmap {name count} $sizes { format %s:%d [string map {sg13g2_ {}} $name] $count }] ,]]
    return $lines
}

# The clock sides of the check are read from report_checks' own lines, so that latency, pessimism and setup match it.
proc capture_figures {label options} {
    with_output_to_variable text [list report_checks {*}$options -path_delay max -format full_clock_expanded -digits 3]
    set period [get_property [get_clocks clk] period]
    set lines {}
    set in_capture 0
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} { set in_capture 1; continue }
        if {!$in_capture} {
            if {[regexp {\s([-0-9.]+) \^ \S+/CLK \(} $line -> time]} { set launch $time }
            continue
        }
        foreach key {uncertainty pessimism setup} phrase {{clock uncertainty} {clock reconvergence pessimism} {library setup time}} {
            if {[regexp "^\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+$phrase" $line -> value]} { lappend lines [list $label $key $value] }
        }
        if {[regexp {\s([-0-9.]+) \^ \S+/CLK \(} $line -> time]} {
            lappend lines [list $label capture_latency [format %.3f [expr {$time - $period}]]]
        }
    }
    if {[llength $lines] != 4 || ![info exists launch]} {
        puts "FAIL acs trace $::env(TRACE_LABEL): $label: clock sides not read from report_checks ([llength $lines] of 4 lines)"
        exit 1
    }
    lappend lines [list $label launch_latency $launch]
    return $lines
}

# WORST PATH AND PAIRS
set traces [list [list worst [list -from $registers -to $ends]]]
set index 0
foreach {start end} $pairs {
    if {![dict exists $register_by_name $start] || ![dict exists $end_by_name $end]} {
        puts "FAIL acs trace $::env(TRACE_LABEL): pair $start -> $end is not in the ACS group"
        exit 1
    }
    lappend traces [list pair$index [list -from [dict get $register_by_name $start] -to [dict get $end_by_name $end]]]
    incr index
}

set out [open $::env(TRACE_REPORT) w]
puts $out "# ACS paths of $::env(TRACE_LABEL) at the slow corner: $::env(TRACE_DEF), $::env(TRACE_SPEF)"
puts $out "# [llength $registers] registers, [llength $ends] data pins; figures in ns and um"
foreach trace $traces {
    lassign $trace label options
    # Read before the paths are found: report_checks frees the path objects that find_timing_paths returns.
    set clock_lines [capture_figures $label $options]
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "FAIL acs trace $::env(TRACE_LABEL): $label has no timed path"
        exit 1
    }
    set end [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 0]
    set launch [lindex [lsearch -index 1 -inline $clock_lines launch_latency] 2]
    foreach line [concat [path_figures $label $end $launch] $clock_lines] {
        puts $out [join $line \t]
    }
}

# CLOCK REPEATERS BY THE TIMER
# A second count of the tree, from the timer's clock network rather than the DEF's net attributes.
set repeaters 0
foreach cell [get_cells *] {
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [get_property $library_cell name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} { incr repeaters; break }
    }
}
puts $out [join [list timer clock_repeaters $repeaters] \t]
close $out

# CELL BY CELL
set detail [file rootname $::env(TRACE_REPORT)].paths.txt
set file [open $detail w]
puts $file "ACS paths of $::env(TRACE_LABEL), slow corner, sign-off parasitics"
close $file
foreach trace $traces {
    lassign $trace label options
    set file [open $detail a]
    puts $file "\n=== $label"
    close $file
    report_checks {*}$options -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 3 >> $detail
}

# SIZING TRIAL
# TRACE_SIZING names cells and the sizes to try in this session alone, on unchanged wires; nothing is written back.
if {[info exists ::env(TRACE_SIZING)] && $::env(TRACE_SIZING) ne ""} {
    set out [open $::env(TRACE_REPORT) a]
    foreach {instance size} $::env(TRACE_SIZING) {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || [get_lib_cells -quiet */$size] eq ""} {
            puts "FAIL acs trace $::env(TRACE_LABEL): sizing trial $instance to $size"
            exit 1
        }
        puts $out [join [list sizing cell "$instance [get_property [get_lib_cells -of_objects $cell] name] -> $size"] \t]
        replace_cell $cell $size
    }
    set options [list -from $registers -to $ends]
    set clock_lines [capture_figures sizing $options]
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set end [lindex [lsort -real -index 1 [lmap path $paths { list $path [get_property $path slack] }]] 0 0]
    set launch [lindex [lsearch -index 1 -inline $clock_lines launch_latency] 2]
    foreach line [concat [path_figures sizing $end $launch] $clock_lines] {
        puts $out [join $line \t]
    }
    close $out
    set file [open $detail a]
    puts $file "\n=== sizing"
    close $file
    report_checks {*}$options -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 3 >> $detail
}

puts "PASS acs trace $::env(TRACE_LABEL): [llength $traces] paths, $repeaters clock repeaters; report $::env(TRACE_REPORT)"
exit 0

#!/usr/bin/env tclsh

# GRADE FIGURES
set aging_late       1.04   ;# ten-year duty on every cell, setup at the slow corner
set hold_early       0.03   ;# taken off data cells for hold at the fast corner
set ocv              0.05
set data_transition  0.75
set clock_transition 0.40
set current_share    0.70
set trunk_layers     {Metal4 Metal5}

# KIT FILES
set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform lef sg13g2_tech.lef]
set slow_lib [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
if {[info exists env(TECH_LEF)]} { set tech_lef $env(TECH_LEF) }
set out [file join $root build grade]
if {[llength $argv] > 0} { set out [file normalize [lindex $argv 0]] }

foreach path [list $tech_lef $slow_lib] {
    if {![file readable $path]} {
        puts stderr "grade: cannot read $path"
        exit 1
    }
}

# TECHNOLOGY LEF
# Each layer gives its type, width, least spacing and DC current limit.
set layers {}
set order {}
set name ""
set in_table 0
set file [open $tech_lef]
while {[gets $file line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    set key [lindex $words 0]
    if {$name eq ""} {
        if {$key eq "LAYER" && [llength $words] == 2} {
            set name [lindex $words 1]
            set in_table 0
            dict set layers $name {}
            lappend order $name
        }
        continue
    }
    if {$key eq "END" && [lindex $words 1] eq $name} {
        set name ""
        continue
    }
    switch -- $key {
        TYPE { dict set layers $name type [lindex $words 1] }
        WIDTH {
            if {$in_table} {
                if {![dict exists $layers $name spacing]} { dict set layers $name spacing [lindex $words 2] }
            } else {
                dict set layers $name width [lindex $words 1]
            }
        }
        SPACING {
            if {![dict exists $layers $name spacing]} { dict set layers $name spacing [lindex $words 1] }
        }
        SPACINGTABLE { set in_table 1 }
        DCCURRENTDENSITY {
            if {[lindex $words 1] ne "AVERAGE" || ![string is double -strict [lindex $words 2]]} {
                puts stderr "grade: $name has a DCCURRENTDENSITY form that this script does not read: $line"
                exit 1
            }
            dict set layers $name current [lindex $words 2]
        }
    }
    if {[lindex $words end] eq ";" && $key ni {SPACINGTABLE PARALLELRUNLENGTH WIDTH}} { set in_table 0 }
}
close $file

# LIBERTY FANOUT LIMIT
set fanout ""
set file [open $slow_lib]
while {[gets $file line] >= 0} {
    if {[regexp {default_max_fanout\s*:\s*([0-9.]+)} $line -> fanout]} break
}
close $file
if {$fanout eq ""} {
    puts stderr "grade: no default_max_fanout in $slow_lib"
    exit 1
}

# DERATES
set slow_late  [format %.3f [expr {(1 + $ocv) * $aging_late}]]
set fast_early [format %.3f [expr {1 - $ocv - $hold_early}]]
set plain_late [format %.3f [expr {1 + $ocv}]]
set plain_early [format %.3f [expr {1 - $ocv}]]

file mkdir $out
set sdc [open [file join $out grade.sdc] w]
puts $sdc "# Written by flow/grade.tcl from [file tail $tech_lef] and [file tail $slow_lib]; do not edit."
puts $sdc "# Source after the clocks. SIGNOFF_ROLE or GRADE_ROLE names the corner of the session (slow,"
puts $sdc "# typical or fast); with neither, several corners share the session and each side takes its worst figure."
puts $sdc ""
puts $sdc "set grade_role all"
puts $sdc "foreach grade_name {SIGNOFF_ROLE GRADE_ROLE} {"
puts $sdc "    if {\[info exists ::env(\$grade_name)\] && \$::env(\$grade_name) ne \"\"} { set grade_role \$::env(\$grade_name); break }"
puts $sdc "}"
puts $sdc ""
puts $sdc "switch -- \$grade_role {"
puts $sdc "    slow {"
puts $sdc "        set_timing_derate -late -cell_delay $slow_late"
puts $sdc "        set_timing_derate -early -cell_delay $plain_early"
puts $sdc "    }"
puts $sdc "    fast {"
puts $sdc "        set_timing_derate -late -cell_delay $plain_late"
puts $sdc "        set_timing_derate -early -cell_delay -clock $plain_early"
puts $sdc "        set_timing_derate -early -cell_delay -data $fast_early"
puts $sdc "    }"
puts $sdc "    all {"
puts $sdc "        set_timing_derate -late -cell_delay $slow_late"
puts $sdc "        set_timing_derate -early -cell_delay -clock $plain_early"
puts $sdc "        set_timing_derate -early -cell_delay -data $fast_early"
puts $sdc "    }"
puts $sdc "    default {"
puts $sdc "        set_timing_derate -late -cell_delay $plain_late"
puts $sdc "        set_timing_derate -early -cell_delay $plain_early"
puts $sdc "    }"
puts $sdc "}"
puts $sdc "set_timing_derate -late -net_delay $plain_late"
puts $sdc "set_timing_derate -early -net_delay $plain_early"
puts $sdc ""
puts $sdc "set_max_transition $data_transition \[current_design\]"
puts $sdc "set_max_transition $clock_transition -clock_path \[all_clocks\]"
puts $sdc "set_max_fanout $fanout \[current_design\]"
close $sdc

# TRUNK RULE
set ndr_width {}
set ndr_spacing {}
foreach layer $trunk_layers {
    foreach key {width spacing} {
        if {![dict exists $layers $layer $key]} {
            puts stderr "grade: no $key for $layer in $tech_lef"
            exit 1
        }
    }
    lappend ndr_width $layer [expr {2 * [dict get $layers $layer width]}]
    lappend ndr_spacing $layer [expr {2 * [dict get $layers $layer spacing]}]
}
set rule [open [file join $out trunk_rule.tcl] w]
puts $rule "# Written by flow/grade.tcl from [file tail $tech_lef]; do not edit."
puts $rule "set grade_trunk_layers {$trunk_layers}"
puts $rule "create_ndr -name grade_trunk -width {$ndr_width} -spacing {$ndr_spacing}"
close $rule

# CURRENT DENSITY LIMITS
set csv [open [file join $out current_limits.csv] w]
puts $csv "layer,type,lef_limit,allowed,unit"
set count 0
foreach layer $order {
    if {![dict exists $layers $layer current]} continue
    set type [dict get $layers $layer type]
    set unit [expr {$type eq "CUT" ? "mA/cut" : "mA/um"}]
    set limit [dict get $layers $layer current]
    puts $csv [format "%s,%s,%s,%.4g,%s" $layer [string tolower $type] $limit [expr {$current_share * $limit}] $unit]
    incr count
}
close $csv
if {$count == 0} {
    puts stderr "grade: no DCCURRENTDENSITY in $tech_lef"
    exit 1
}

puts "grade: slow late cell $slow_late, fast early data cell $fast_early, others $plain_early/$plain_late"
puts "grade: trunk rule width {$ndr_width} spacing {$ndr_spacing}"
puts "grade: $count current limits at [expr {round(100 * $current_share)}]% in [file join $out current_limits.csv]"

#!/usr/bin/env tclsh

# ARGUMENTS
# handoff_sdc.tcl SDC OUT CORNER=ARRIVALS ...; run from the repository's root, where the SDC's own paths count from.
if {[llength $argv] < 3} {
    puts stderr "usage: handoff_sdc.tcl SDC OUT CORNER=ARRIVALS ..."
    exit 1
}
lassign $argv sdc out
set corners {}
foreach entry [lrange $argv 2 end] {
    if {![regexp {^([a-z]+)=(.+)$} $entry -> corner path]} {
        puts stderr "handoff_sdc: $entry is not CORNER=ARRIVALS"
        exit 1
    }
    set arrivals {}
    source $path
    dict set corners $corner $arrivals
}
set signoff_procedures /opt/signoff/sdc.tcl
set getters {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks all_registers
    current_design}

# RECORDING
# The constraints run in an interpreter of their own, one corner at a time. Every SDC command is recorded with its words
# evaluated, object queries are kept as text, the grade is read in place, and sign-off's at_mean_arrival names a
# reference that is replaced below by the corner's measured arrival.
proc record {corner command args} {
    global calls sdc
    set line 0
    for {set level [interp eval $corner {info frame}]} {$level > 0} {incr level -1} {
        set frame [interp eval $corner [list info frame $level]]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq [file normalize $sdc]} {
            set line [dict get $frame line]
            break
        }
    }
    if {$line == 0} { error "$command is not called from [file tail $sdc]" }
    dict lappend calls $corner [list $line $command $args]
    return ""
}

proc sourced {corner path} {
    global signoff_procedures
    if {[file normalize $path] eq $signoff_procedures} {
        interp eval $corner {
            proc at_mean_arrival {clock} { list -clock $clock -reference_pin \x02$clock }
            proc mean_clock_arrival {args} { error "mean_clock_arrival has no stand-alone form" }
        }
        return
    }
    if {[string match /* $path]} { error "[file tail $::sdc] sources $path, which the hand-off cannot carry" }
    interp eval $corner [list read_file $path]
}

set calls {}
dict for {corner arrivals} $corners {
    interp create $corner
    foreach getter $getters {
        interp eval $corner [list proc $getter args [format {return "\x01\[[join [concat %s [lmap word $args {list $word}]]]\]"} $getter]]
    }
    interp eval $corner {rename source read_file}
    interp alias $corner unknown {} record $corner
    interp alias $corner source {} sourced $corner
    set ::env(GRADE_ROLE) $corner
    unset -nocomplain ::env(SIGNOFF_ROLE)
    if {[catch { interp eval $corner [list read_file $sdc] } message]} {
        puts stderr "handoff_sdc: $corner: $message"
        exit 1
    }
    interp delete $corner
}

# WORDS
proc number {value} {
    set text [format %.6f $value]
    regsub {0+$} $text {} text
    regsub {\.$} $text {.0} text
    return $text
}

proc word {value} {
    if {[string index $value 0] eq "\x01"} { return [string range $value 1 end] }
    if {[string is double -strict $value] && [string first . $value] >= 0} { return [number $value] }
    return [list $value]
}

# A port delay that counts from a reference register becomes a number from the clock edge: an input's launch and an
# output's capture move by the register's arrival, which the timer takes late for setup and early for hold at inputs
# and outputs alike.
proc port_delay {corner command words} {
    global corners
    set clock ""
    set sides {}
    set kept {}
    set delay ""
    for {set at 0} {$at < [llength $words]} {incr at} {
        set word [lindex $words $at]
        switch -- $word {
            -reference_pin {
                incr at
                set clock [string range [lindex $words $at] 1 end]
            }
            -clock { lappend kept $word [lindex $words [incr at]] }
            -max - -min { lappend sides [string range $word 1 end] }
            default {
                if {$delay eq "" && [string is double -strict $word]} { set delay $word } else { lappend kept $word }
            }
        }
    }
    if {$clock eq ""} { return [list [list $command {*}$words]] }
    if {![dict exists $corners $corner $clock]} { error "no arrival of $clock at the $corner corner" }
    if {![llength $sides]} { set sides {max min} }
    set lines {}
    foreach side $sides {
        set arrival [dict get $corners $corner $clock [expr {$side eq "max" ? "late" : "early"}]]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend lines [list $command {*}[lrange $kept 0 1] -$side [number $value] {*}[lrange $kept 2 end]]
    }
    return $lines
}

# One text line for each call of each source line, per corner.
set written {}
dict for {corner list} $calls {
    foreach call $list {
        lassign $call line command words
        if {$command in {set_input_delay set_output_delay}} {
            set lines [port_delay $corner $command $words]
        } else {
            set lines [list [list $command {*}$words]]
        }
        foreach entry $lines {
            set text [lindex $entry 0]
            foreach word [lrange $entry 1 end] { append text " " [word $word] }
            dict lappend written $line $corner $text
        }
    }
}

# SOURCE COMMENTS
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file
proc comments_before {line} {
    global source_lines
    set block {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $source_lines $at]]
        if {[string match #* $text]} { set block [linsert $block 0 $text]; continue }
        if {$text eq "" || [regexp {^(set|source)\s} $text]} {
            if {[llength $block] && $text eq ""} break
            continue
        }
        break
    }
    return $block
}

# OUTPUT
# Source lines whose calls differ between corners are gathered, as they come, into one block for each corner.
# Each run of lines is kept in the source's order.
set lines [lsort -integer -unique [dict keys $written]]
set groups {}
foreach line $lines {
    set per_corner {}
    foreach corner [dict keys $corners] {
        dict set per_corner $corner [lmap {name text} [dict get $written $line] { expr {$name eq $corner ? $text : [continue]} }]
    }
    set same [expr {[llength [lsort -unique [dict values $per_corner]]] == 1}]
    if {[llength $groups] && $same == [lindex $groups end 0]} {
        lset groups end 1 [concat [lindex $groups end 1] [list [list $line $per_corner]]]
    } else {
        lappend groups [list $same [list [list $line $per_corner]]]
    }
}

proc references {corner members} {
    global corners
    set notes {}
    foreach member $members {
        foreach text [dict get [lindex $member 1] $corner] {
            if {![regexp {^set_(input|output)_delay -clock (\S+)} $text -> kind clock]} continue
            if {![dict exists $corners $corner $clock] || [dict exists $notes $clock]} continue
            dict set notes $clock [dict get $corners $corner $clock]
        }
    }
    return $notes
}

set name [file tail $sdc]
set text "# Generated by flow/scripts/handoff_sdc.tcl from constraints/$name; do not edit.\n"
append text "# Stand-alone constraints of rdc_top for the routed layout of the hand-off set. Set ::rdc_top_corner to slow,\n"
append text "# typical or fast before reading: the grade's derates and the port delays stand in a block for each corner.\n"
append text "# Port budgets that sign-off counts from the mean clock arrival at the block's registers are written here from\n"
append text "# the clock edge at the pin, with that arrival measured on the routed layout at the block's corner.\n\n"
append text "if {!\[info exists ::rdc_top_corner\] || \$::rdc_top_corner ni {[dict keys $corners]}} {\n"
append text "    error \"$name: set ::rdc_top_corner to one of [dict keys $corners]\"\n}\n"
foreach group $groups {
    lassign $group same members
    if {$same} {
        foreach member $members {
            lassign $member line per_corner
            set comments [comments_before $line]
            if {[llength $comments]} { append text \n }
            foreach comment $comments { append text $comment\n }
            foreach entry [lindex [dict values $per_corner] 0] { append text $entry\n }
        }
        continue
    }
    append text "\nswitch -- \$::rdc_top_corner \{\n"
    foreach corner [dict keys $corners] {
        append text "    $corner \{\n"
        append text "        # [string toupper $corner] CORNER\n"
        dict for {clock arrival} [references $corner $members] {
            append text [format "        # %s counts from %s, reached %.3f ns early and %.3f ns late (mean %.3f ns)\n" \
                $clock [dict get $arrival pin] [dict get $arrival early] [dict get $arrival late] [dict get $arrival mean]]
        }
        set first 1
        foreach member $members {
            lassign $member line per_corner
            set comments [comments_before $line]
            if {!$first && [llength $comments]} { append text \n }
            set first 0
            foreach comment $comments { append text "        $comment\n" }
            foreach entry [dict get $per_corner $corner] { append text "        $entry\n" }
        }
        append text "    \}\n"
    }
    append text "\}\n"
}
append text "\n# TREE\n# The figures above are for the built tree, so the netlist is timed with propagated clocks.\n"
append text "set_propagated_clock \[all_clocks\]\n"

set file [open $out w]
puts -nonewline $file $text
close $file
puts "handoff_sdc: [file tail $out] written for [join [dict keys $corners] {, }]"

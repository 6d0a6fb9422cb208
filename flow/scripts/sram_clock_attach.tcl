# SRAM CLOCK PINS
# Each SRAM's clock pin joins the leaf net that clocks most of its output registers. A leaf holds 8 sinks at most,
# the library's fanout limit, so where that leaf is full one of its other registers moves to the nearest leaf of the
# same registers with room. The rest of the output registers stay on their own leaves beside it.
set block [ord::get_db_block]
set limit 8

proc ::sram_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return $count
}

proc ::sram_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2) +
          abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2)}
}

if {![info exists ::sram_clock_pins] || ![llength $::sram_clock_pins]} {
    error "SRAM clock: no detached SRAM clock pin recorded before the tree"
}
foreach entry $::sram_clock_pins {
    lassign $entry name original
    set sram [$block findInst $name]
    set clock_pin [$sram findITerm A_CLK]

    # OUTPUT REGISTERS
    # Loads of the data outputs, through repair buffers where placement added them.
    set registers {}
    set pending {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
        }
    }
    if {![llength $registers]} { error "SRAM clock: $name has no output registers" }

    # LEAF CHOICE
    set leaves [dict create]
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        dict incr leaves [$net getName]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
    set leaf [$block findNet [lindex $ranked 0]]

    # ROOM ON THE LEAF
    if {[::sram_sinks $leaf] >= $limit} {
        set moved 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [$iterm getInst] in $registers} continue
            set mover $iterm
            break
        }
        if {![info exists mover]} {
            foreach iterm [$leaf getITerms] {
                if {[$iterm isInputSignal]} { set mover $iterm }
            }
        }
        set best ""
        foreach {other count} $ranked {
            set candidate [$block findNet $other]
            if {$candidate eq $leaf || [::sram_sinks $candidate] >= $limit} continue
            set driver [lindex [lmap i [$candidate getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0]
            set distance [::sram_distance $driver $mover]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
        }
        # Where every leaf of the output registers is full, the register moves to a twin of the leaf's buffer beside
        # it, on the same parent net, so that its clock keeps the leaf's path. A far leaf with room would stretch that
        # leaf's wire beyond the clock slew limit.
        if {$best eq ""} {
            set buffer [[$leaf getFirstOutput] getInst]
            set parent [[$buffer findITerm A] getNet]
            set parent_loads 0
            foreach iterm [$parent getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr parent_loads }
            }
            if {$parent_loads >= $limit} { error "SRAM clock: $name's leaf is full and so is its parent [$parent getName]" }
            set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_twin"]
            set twin_net [odb::dbNet_create $block "[$leaf getName]_twin"]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect $parent
            [$twin findITerm X] connect $twin_net
            add_global_connection -net VDD -pin_pattern {^VDD$} -power
            add_global_connection -net VSS -pin_pattern {^VSS$} -ground
            global_connect
            $twin setLocation {*}[$buffer getLocation]
            $twin setPlacementStatus PLACED
            set best [list $twin_net 0]
        }
        set target [lindex $best 0]
        puts "SRAM clock: [[$mover getInst] getName] moved from [$leaf getName] to [$target getName]"
        $mover disconnect
        $mover connect $target
        unset mover
    }

    $clock_pin connect $leaf
    set driver [lindex [lmap i [$leaf getITerms] { expr {[$i isOutputSignal] ? $i : [continue]} }] 0]
    puts [format "SRAM clock: %s/A_CLK on %s (driver %s, %d sinks), with %d of its %d output registers; the rest on %d other leaves" \
        $name [$leaf getName] [[$driver getInst] getName] [::sram_sinks $leaf] [dict get $leaves [$leaf getName]] \
        [llength $registers] [expr {[dict size $leaves] - 1}]]
}
unset -nocomplain ::sram_clock_pins

source [file join [file dirname [info script]] post_cts.tcl]

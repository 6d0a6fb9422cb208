source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]

# A register's clock is found by walking back from its clock pin through buffers, inverters and clock gates to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { return "" }
        set driver [$output getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage is fed by a tie cell or, through logic, by a register of the other clock. No chain may
# end on one. Repeaters that placement put on the way (a reset's buffer tree can be a dozen deep) count as no level
# of logic; up to 8 levels of other gates are searched.
proc foreign_cone {net clock depth visited_name} {
    upvar 1 $visited_name visited
    if {$net eq "NULL" || $depth > 8 || [info exists visited($net)] || [array size visited] > 4096} { return 0 }
    set visited($net) 1
    set output [$net getFirstOutput]
    if {$output eq "NULL"} { return 0 }
    set driver [$output getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return [expr {$depth == 0}] }
    if {[$driver findITerm CLK] ne "NULL"} { return [expr {[clock_port $driver] ne $clock}] }
    set step [expr {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master] ? 0 : 1}]
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [foreign_cone [$input getNet] $clock [expr {$depth + $step}] visited]} { return 1 }
    }
    return 0
}

proc first_stage {inst clock} {
    array set visited {}
    foreign_cone [[$inst findITerm D] getNet] $clock 0 visited
}

proc safe_end {flops clock} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $flops $index] $clock]} {
            return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
    }
    return $flops
}

set lanes {}
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdc_lane"} {
        lappend lanes [list [regsub -all {\D} [$inst getName] ""] $inst]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        switch -- [clock_port $inst] {
            clk { lappend core_flops $inst }
            pclk { lappend apb_flops $inst }
            default { utl::error FLW 951 "[$inst getName] has no clock from clk or pclk" }
        }
    }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]

# CHAINS 0 TO 7
# Chain k enters above lane 0, runs through the four lanes' own chain k and ends in a stripe of the top's clk registers.
set index 0
foreach stripe [stripes $core_flops 8] {
    set previous [chain_head $index]
    foreach lane $lanes {
        set input [$lane findITerm "scan_in\[$index\]"]
        $input disconnect
        $input connect $previous
        set output [$lane findITerm "scan_out\[$index\]"]
        $output disconnect
        set previous [odb::dbNet_create $block "scan_[$lane getName]_out_$index"]
        $output connect $previous
    }
    set ordered [safe_end [snake_order $stripe] clk]
    chain_tail $index [thread_flops $previous $ordered]
    puts "Scan chain $index: [llength $lanes] lanes and [llength $ordered] top registers"
    incr index
}

# CHAIN 8
# The pclk registers of the north strip.
set ordered [safe_end [snake_order $apb_flops] pclk]
chain_tail 8 [thread_flops [chain_head 8] $ordered]
puts "Scan chain 8: [llength $ordered] pclk registers"

# LEFTOVER PORT BUFFERS
# Synthesis buffered the scan ports on their way into lane 0 and out of lane 3. The chains now have buffers of their
# own at the pins, so those are left without loads or without a driver and are removed. A leftover on an input pin
# had led repair to take the chain's own buffer away, which put lane 0 straight on the pin.
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads 0
    if {$output ne "NULL"} {
        incr loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    foreach net [list $input $output] {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    incr removed
}
puts "Scan ports: $removed leftover buffers removed"

# CHAIN PIN BUFFERS
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] { [$iterm getInst] setDoNotTouch 1 }
    }
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name location input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Flops in bands of 20 um from north to south, alternately west to east and back.
proc snake_order {flops} {
    set band_height [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {-($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 2 }
}

# Equal shares of the flops by x, west to east.
proc stripes {flops count} {
    set keyed [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
    set total [llength $keyed]
    set shares {}
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to [expr {($index + 1) * $total / $count - 1}]
        lappend shares [lmap entry [lrange $keyed $from $to] { lindex $entry 1 }]
    }
    return $shares
}

# The chain's input port through a buffer; returns the net that feeds the first scan input.
proc chain_head {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $port connect $net
    }
    set head [odb::dbNet_create $block "scan_chain_${index}_head"]
    add_buffer "scan_in_buffer_$index" [pin_centre $port] $net $head
    return $head
}

# Each flop's scan input takes the net before it; returns the last flop's output net.
proc thread_flops {previous flops} {
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    return $previous
}

# The chain's output port, tied low until now, through a buffer from the chain's last net.
proc chain_tail {index previous} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr readers } }
        if {!$readers} {
            foreach iterm [$old getITerms] {
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $block "scan_out_$index"]
    $port connect $net
    add_buffer "scan_out_buffer_$index" [pin_centre $port] $previous $net
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

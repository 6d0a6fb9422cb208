# CLOCK TRUNKS
# A trunk net is a clock net whose loads are all repeaters, clock gates or hardened blocks: every clock net above the
# last buffer level, the port's own net included. Antenna diodes on a net don't make it a leaf. The walk starts at each
# clock's source ports and goes on through the outputs of the repeaters and gates that it meets; a block ends it.

proc ::trunk_load {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isBlock] || [regexp {^sg13g2_(buf|inv|s?lgcp)_\d+$} [$master getName]]}
}

proc ::trunk_diode {iterm} {
    expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"}
}

proc ::trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
            if {$net ne "NULL"} { lappend pending $net }
        }
    }
    set trunks {}
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![::trunk_diode $iterm]} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        set leaf 0
        foreach iterm $loads {
            if {![::trunk_load $iterm]} { set leaf 1 }
        }
        if {$leaf} continue
        lappend trunks $net
        foreach iterm $loads {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $trunks
}

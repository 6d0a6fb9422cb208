# The lane's abstract carries no antenna values, so the router's check passes nets across a lane's edge that the kit's
# deck would refuse. A diode is put beside each lane input and beside each gate that a lane drives, before routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc ::iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set protected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend protected [list $net $iterm]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend protected [list $net $load] }
            }
        }
    }
}

set count 0
foreach entry $protected {
    lassign $entry net iterm
    set inst [odb::dbInst_create $block $diode "lane_antenna_$count"]
    [$inst findITerm A] connect $net
    $inst setLocation {*}[::iterm_centre $iterm]
    $inst setPlacementStatus PLACED
    incr count
}
puts "Lane antennas: $count diodes"

global_connect
detailed_placement

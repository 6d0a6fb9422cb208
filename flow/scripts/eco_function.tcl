set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CORNERS
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
puts "patch: [llength $eco_cells] cells, [llength $eco_endpoints] endpoints"

# START STATE
# Every instance that the patch does not add keeps its place: its status is kept here and restored after placement.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# A reference is a new net, the net on an instance pin or port of the release database, or a constant from a tie cell.
set touched [dict create]
set new_nets [dict create]
set tie_count 0

proc eco_net {reference} {
    global block db new_nets touched tie_count
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            set name [lindex $reference 1]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        pin {
            set inst [$block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} { error "no instance [lindex $reference 1] in the release database" }
            set iterm [$inst findITerm [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_leaf_[$inst getId]_[lindex $reference 2]"]
                $iterm connect $net
            }
            dict set touched [$net getName] 1
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "no port [lindex $reference 1]" }
            set net [$bterm getNet]
            dict set touched [$net getName] 1
            return $net
        }
        const {
            set value [lindex $reference 1]
            set name "eco1_tie_$value"
            if {![dict exists $new_nets $name]} {
                set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
                set pin [expr {$value ? "L_HI" : "L_LO"}]
                set tie [odb::dbInst_create $block [$db findMaster $master] "eco1_tie_cell_$value"]
                set net [odb::dbNet_create $block $name]
                [$tie findITerm $pin] connect $net
                dict set new_nets $name $net
                incr tie_count
            }
            return [dict get $new_nets $name]
        }
    }
    error "unknown reference $reference"
}

# NEW CELLS
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
}

# ENDPOINTS
# The changed registers' inputs leave their old cones for the new ones.
set old_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin reference
    set net [eco_net $reference]
    if {$inst_name eq ""} {
        set bterm [$block findBTerm $pin]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "no endpoint $inst_name in the release database" }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    if {$old ne "NULL"} { lappend old_nets [$old getName] }
}

# SWEEP
# A combinational cell whose outputs reach nothing is removed, with its antenna diodes, and then its inputs'
# drivers are tried in turn.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { return 0 }
    return [expr {![regexp {^sg13g2_(s?dfrbp|dll|dlh|s?lgcp|antenna|fill|decap)} [$master getName]]}]
}

proc dead_net {net} {
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { continue }
        return 0
    }
    return 1
}

set removed [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || ![dead_net $net]} { continue }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} { lappend drivers $inst }
    }
    set removable 1
    foreach inst $drivers {
        if {![is_logic $inst]} { set removable 0 }
    }
    if {!$removable} { continue }
    foreach inst $drivers {
        set outputs_dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
                    && ![dead_net [$iterm getNet]]} {
                set outputs_dead 0
            }
        }
        if {!$outputs_dead} { continue }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                dict set touched [$input getName] 1
                lappend queue [$input getName]
            }
        }
        dict set removed [$inst getName] [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            dict set removed [$inst getName] sg13g2_antennanp
            odb::dbInst_destroy $inst
        }
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set removed_cells [dict size $removed]
puts "patch: added [expr {[llength $new_insts] + $tie_count}] cells, removed $removed_cells cells"

# SUPPLIES
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[$mterm getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
}
global_connect

# PLACEMENT
# New cells start at the mean of the pins they connect, repeated so that chains of new cells settle between their
# ends, and are then legalized into free sites while every other instance is locked.
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {[string match eco1_tie_cell_* [$inst getName]]} { lappend new_insts $inst; dict set new_names [$inst getName] 1 }
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set position [dict create]
foreach inst $new_insts { dict set position [$inst getName] [list $centre_x $centre_y 0] }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} { continue }
                if {[dict exists $new_names [$peer getName]]} {
                    lassign [dict get $position [$peer getName]] x y fixed
                    if {$round == 0} { continue }
                } else {
                    lassign [$peer getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + [$box xCenter]}]
                set sum_y [expr {$sum_y + [$box yCenter]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] 1]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# REPAIR LIMITS
# The new cones come from synthesis unsized. Only they may change: every other instance and every net that no new
# cell is on is held, and every other instance stays locked until the repair's buffers are legalized. A release net
# that the new cones load can take a buffer, since its driver may not grow.
proc hold_release {} {
    global block new_names
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set on_patch 0
        foreach iterm [$net getITerms] {
            if {[dict exists $new_names [[$iterm getInst] getName]]} { set on_patch 1 }
        }
        if {!$on_patch} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

# Releases the hold, takes the repair's new cells and their nets into the patch and legalizes them; returns how
# many cells it added.
proc legalize_repair {held} {
    global block new_names new_insts start_status touched
    foreach net $held { $net setDoNotTouch 0 }
    set added 0
    set new_insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} {
            $inst setDoNotTouch 0
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            if {![dict exists $new_names $name]} {
                incr added
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
                }
            }
            lappend new_insts $inst
            dict set new_names $name 1
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name]} { $inst setPlacementStatus [dict get $start_status $name] }
    }
    check_placement -verbose
    return $added
}

# Nets that gained or lost pins lose their wires, and the router draws them again with the new nets.
proc clear_touched_wires {} {
    global block touched
    set cleared 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

proc route_patch {} {
    global platform
    detailed_route -output_drc $::env(ECO_OUTPUT).drc.rpt -verbose 0

    # Rerouted long nets can break the antenna rule again, so repair and routing repeat a few times.
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(ECO_OUTPUT).drc.rpt -verbose 0
    }
    check_antennas
}

proc report_slack {stage} {
    puts "$stage: setup [format %.3f [sta::worst_slack -max]], hold [format %.3f [sta::worst_slack -min]],\
        slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
        fanout [sta::max_fanout_violation_count]"
}

# TIMING REPAIR
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set held [hold_release]
estimate_parasitics -placement
report_slack placed
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize_repair $held
estimate_parasitics -placement
report_slack repaired
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# ROUTING
set cleared [clear_touched_wires]
puts "patch: [dict size $touched] nets touched, $cleared of them had wires"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "global route"
write_db $::env(ECO_OUTPUT).grt.odb
route_patch

# REPAIR ON THE ROUTED WIRES
# The placement estimate misses some of what extraction sees on long top-level nets, so the patch is repaired once
# more on extracted parasitics, and routed again where that added cells. Sign-off takes the slow corner's wires at
# 1.12 times the extracted capacitance, so slew and capacitance keep 15% in hand here.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef -corner slow $::env(ECO_OUTPUT).spef
read_spef -corner fast $::env(ECO_OUTPUT).spef
report_slack "routed, first round"
global_route -start_incremental
set touched [dict create]
set held [hold_release]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set added [legalize_repair $held]
set cleared [clear_touched_wires]
puts "second round: $added cells added, $cleared wires cleared"
global_route -end_incremental
if {$added > 0 || $cleared > 0} { route_patch }

# FILL
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_OUTPUT).spef
read_spef -corner slow $::env(ECO_OUTPUT).spef
read_spef -corner fast $::env(ECO_OUTPUT).spef
report_slack routed
write_db $::env(ECO_OUTPUT)

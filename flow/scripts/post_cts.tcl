# ROOT BUFFERS
# Each clock port named in ROOT_BUFFER_PORTS drives one buffer just inside its pin, so that the port's own net is a
# short stub and the trunk starts at the buffer. A port whose loads all lie within 10 um of its pin keeps its net.
# Other clock ports keep the tree builder's root, and their nets route on the trunk layers from the pin.
source $::env(GRADE_DIR)/trunk_rule.tcl
source [file join [file dirname [info script]] trunks.tcl]

set block [ord::get_db_block]
set firm {}
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getName] ni $::env(ROOT_BUFFER_PORTS)} continue
        set net [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach iterm [$net getITerms] {
            set ibox [$iterm getBBox]
            set distance [expr {abs(([$ibox xMin] + [$ibox xMax]) / 2 - $px) + abs(([$ibox yMin] + [$ibox yMax]) / 2 - $py)}]
            if {$distance > 10 * $unit} { set far 1 }
        }
        if {!$far} continue
        # In the first row inside the core, with the buffer's input straight across from the pin.
        set name [$bterm getName]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name ${name}_root -net_name ${name}_root
        set input [lindex [$net getITerms] 0]
        set inst [$input getInst]
        set ibox [$input getBBox]
        set ox [expr {[lindex [$inst getLocation] 0] - ([$ibox xMin] + [$ibox xMax]) / 2}]
        set oy [expr {[lindex [$inst getLocation] 1] - ([$ibox yMin] + [$ibox yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set side [lindex [lsort -real -index 1 [list \
            [list west [expr {$px - [$die xMin]}]] [list east [expr {[$die xMax] - $px}]] \
            [list south [expr {$py - [$die yMin]}]] [list north [expr {[$die yMax] - $py}]]]] 0 0]
        switch $side {
            west  { set x [$core xMin]; set y [expr {$py + $oy}] }
            east  { set x [expr {[$core xMax] - $width}]; set y [expr {$py + $oy}] }
            south { set x [expr {$px + $ox}]; set y [$core yMin] }
            north { set x [expr {$px + $ox}]; set y [expr {[$core yMax] - $height}] }
        }
        $inst setLocation $x $y
        # Where ROOT_BUFFER_FIRM is 1, the legalizer moves the cells already standing there rather than the buffer,
        # whose input must stay within one row of the pin for the trunk rule's pin access.
        if {[info exists ::env(ROOT_BUFFER_FIRM)] && $::env(ROOT_BUFFER_FIRM)} {
            $inst setPlacementStatus FIRM
            lappend firm $inst
        } else {
            $inst setPlacementStatus PLACED
        }
        puts "Root buffer [$inst getName] for clock port $name on the $side edge at ([expr {double($x) / $unit}], [expr {double($y) / $unit}])"
    }
}
detailed_placement
foreach inst $firm { $inst setPlacementStatus PLACED }

# TRUNK RULE
# Every trunk net gets the grade's rule; the global route's hook gives them their layers.
set trunks [::trunk_nets]
foreach net $trunks { assign_ndr -ndr grade_trunk -net [$net getName] }
puts "Trunk rule on [llength $trunks] clock nets"

# PORT BUDGETS
# The constraints measure the port budgets from the mean clock arrival only once the tree stands, so they are read
# again before the repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

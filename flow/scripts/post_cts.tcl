# TRUNK RULE
# Every clock net that reaches no register or macro, the port's own net included, gets the grade's rule. Its loads are
# buffers, inverters and clock gates of the tree.
source $::env(GRADE_DIR)/trunk_rule.tcl

proc ::tree_cell {iterm} {
    regexp {^sg13g2_(buf|inv|s?lgcp)_} [[[$iterm getInst] getMaster] getName]
}

set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name [get_nets -of_objects $source]]]
        if {$net ne "NULL"} { lappend pending $net }
    }
}
set trunks {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] || [llength [lmap iterm $loads { expr {[::tree_cell $iterm] ? [continue] : $iterm} }]]} continue
    lappend trunks [$net getName]
    foreach iterm $loads {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
foreach name $trunks { assign_ndr -ndr grade_trunk -net $name }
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

# TRUNK ROUTING
# Before global routing, every trunk net gets the grade's double-width, double-spacing rule and keeps to the trunk
# layers; only the way into a pin may leave them. The layer range of set_routing_layers -clock leaves out nets into a
# block's clock pin and the gates' short output nets, so each trunk net is named here.
# The rule made at the clock tree stands in the database.
if {[[ord::get_db_block] findNonDefaultRule grade_trunk] eq "NULL"} {
    source $::env(GRADE_DIR)/trunk_rule.tcl
}
source [file join [file dirname [info script]] trunks.tcl]

set ::trunk_list [::trunk_nets]
foreach net $::trunk_list {
    assign_ndr -ndr grade_trunk -net [$net getName]
}
source $::env(NET_LAYERS_TCL)
::route_nets_on_layers $::env(TRUNK_LAYERS) [lmap net $::trunk_list { $net getName }]
puts "Trunk routing: [llength $::trunk_list] clock nets on $::env(TRUNK_LAYERS) under grade_trunk"

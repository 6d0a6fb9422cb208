# Per-net routing layers in the place and route tool. laypnr's set_routing_layers -clock leaves out nets into a
# block's clock pin and short clock-gate outputs, so the trunk nets are named one by one with its set_net_routing,
# which the global and detailed routers keep to; only the way into a pin may leave the range.
# ::route_nets_on_layers RANGE NAMES, with RANGE as LOW-HIGH
proc ::route_nets_on_layers {range names} {
    if {![llength $names]} return
    set_net_routing -layers $range $names
}

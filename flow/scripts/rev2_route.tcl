# ROUTING SESSION
# Read from a DEF in which every net but the ones to route is special wiring, so that the router treats them as fixed
# shapes and routes nothing else.
read_lef $::env(ROUTE_TECH_LEF)
foreach lef $::env(ROUTE_LEFS) { read_lef $lef }
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend routed [$net getName] }
}
puts "session: [llength $routed] nets to route: [join $routed { }]"

# LAYERS
# Metal1 to Metal3 only: Via3 and every layer above keep the base's shapes.
set_routing_layers -signal Metal2-Metal3
global_route -guide_file $::env(ROUTE_OUT).guide -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 -output_drc $::env(ROUTE_OUT).drc.rpt \
    -droute_end_iter 64 -verbose 1

# CHECKS
# Antenna faults on the new nets stop the stage: a diode from the net's group goes into the patch list.
set antenna_violations [check_antennas -report_file $::env(ROUTE_OUT).antenna.rpt]
set open 0
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        puts "session: $name has no wiring"
        incr open
    }
}
set drc_count 0
if {[file exists $::env(ROUTE_OUT).drc.rpt]} {
    set drc_count [llength [regexp -all -inline {violation type} [read [open $::env(ROUTE_OUT).drc.rpt]]]]
}
puts "session: router DRC violations $drc_count, antenna violations $antenna_violations, nets without wiring $open"
write_def $::env(ROUTE_OUT)
if {$drc_count > 0 || $antenna_violations > 0 || $open > 0} {
    error "the ECO's routing is not clean"
}

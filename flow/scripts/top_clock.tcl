source $::env(NET_LAYERS_TCL)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $unit}]
set trunk_cell sg13g2_buf_16
set pin_tap_cell sg13g2_buf_8
set ::clock_drawn {}

proc ::clock_point {iterm} {
    set box [$iterm getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc ::centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [::clock_point $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A buffer in front of the given loads, near the point asked for. The tool appends a number to the names that it is
# given, so the output net is renamed to the plain name and the buffer to the same with _buf. A net and an instance
# must never share a name: the netlist would then declare one name twice, and sign-off's timing finds no parasitics
# for such a net.
proc ::clock_buffer {cell name iterms point} {
    set pins [lmap iterm $iterms { sta::db_to_sta_pin $iterm }]
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $point -buffer_name $name -net_name $name]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    $inst rename ${name}_buf
    lappend ::clock_drawn $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    $net rename $name
    list $inst $input $net
}

# SINKS
# Every load of the clk port's net, sorted by where it stands: the lanes' clk pins, the registers of the west column by
# the lane whose height they share, the north strip above the lanes and the east column beyond them.
set clk_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clk_net [$clk_port getNet]
set lanes {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend lanes $iterm }
}
if {![llength $lanes]} { error "top_clock: no lane clk pin on [$clk_net getName]" }
set lanes [lsort -real -decreasing -index 0 [lmap iterm $lanes { list [lindex [::clock_point $iterm] 1] $iterm }]]
set lanes [lmap entry $lanes { lindex $entry 1 }]

set lane_west Inf
set lane_east -Inf
set lane_north -Inf
foreach iterm $lanes {
    set box [[$iterm getInst] getBBox]
    set lane_west [expr {min($lane_west, double([$box xMin]) / $unit)}]
    set lane_east [expr {max($lane_east, double([$box xMax]) / $unit)}]
    set lane_north [expr {max($lane_north, double([$box yMax]) / $unit)}]
}

set west [dict create]
set north {}
set east {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [::clock_point $iterm] x y
    if {$x < $lane_west} {
        set nearest [lindex [lsort -real -index 0 [lmap lane $lanes {
            list [expr {abs([lindex [::clock_point $lane] 1] - $y)}] [[$lane getInst] getName]
        }]] 0 1]
        dict lappend west $nearest $iterm
    } elseif {$x > $lane_east} {
        lappend east $iterm
    } elseif {$y > $lane_north} {
        lappend north $iterm
    } else {
        error "top_clock: [[$iterm getInst] getName] stands over the lanes"
    }
}

# The east column's registers are cut by height into as many bands as there are lanes, of equal count, so that the
# leaves below each east tap are equally deep.
set east [lsort -real -index 0 [lmap iterm $east { list [lindex [::clock_point $iterm] 1] $iterm }]]
set east_bands [dict create]
set band_size [expr {int(ceil(double([llength $east]) / [llength $lanes]))}]
foreach lane [lreverse $lanes] {
    set band [lrange $east 0 [expr {$band_size - 1}]]
    set east [lrange $east $band_size end]
    if {[llength $band]} { dict set east_bands [[$lane getInst] getName] [lmap entry $band { lindex $entry 1 }] }
}

# TAPS
# Each lane's branch leaves the trunk at the lane's height through a chain of four lane buffers. The last one drives the
# tap of the lane's AFE registers, and the one before it the tap just west of the lane's clk pin. The east and north
# taps stand at the centroid of their registers. The tree builder grows the leaves below the AFE, east and north taps.
# The chain is as long as it is so that the AFE registers arrive with the east column's registers, whose branch crosses
# the die on long wires and has a level more of leaves. The wires keep their delay at the fast corner while the buffers
# speed up, so a chain that matched the east at the slow corner would leave the AFE registers early at the fast one,
# where the scan-shift mode times the AFE outputs' hold from the mean arrival. The lanes' pins come a buffer earlier,
# because that mode also times the lanes' rst_n pins from the mean arrival, with the lanes' own latency in their hold.
set lane_stages 4
set trunk_nets [list $clk_net]
set leaf_nets {}
set west_taps {}
set east_taps {}
set trunk_x [expr {($core_west + $lane_west) / 2}]
foreach lane $lanes {
    set name [[$lane getInst] getName]
    lassign [::clock_point $lane] x y
    lassign [::clock_buffer $pin_tap_cell clk_pin_$name [list $lane] [list [expr {$lane_west - 12}] $y]] inst input net
    lappend trunk_nets $net
    set pin_tap $input
    set lane_loads {}
    if {[dict exists $west $name]} {
        set sinks [dict get $west $name]
        lassign [::clock_buffer $trunk_cell clk_afe_$name $sinks [::centroid $sinks]] inst input net
        lappend lane_loads $input
        lappend leaf_nets $net
    }
    for {set stage $lane_stages} {$stage > 0} {incr stage -1} {
        if {$stage == $lane_stages - 1} { lappend lane_loads $pin_tap }
        if {![llength $lane_loads]} continue
        lassign [::clock_buffer $trunk_cell clk_lane_${name}_$stage $lane_loads [list $trunk_x $y]] inst input net
        set lane_loads [list $input]
        lappend trunk_nets $net
    }
    lappend west_taps $input
    if {[dict exists $east_bands $name]} {
        set sinks [dict get $east_bands $name]
        lassign [::clock_buffer $trunk_cell clk_east_$name $sinks [::centroid $sinks]] inst input net
        lappend east_taps $input
        lappend leaf_nets $net
    }
}
if {[llength $north]} {
    lassign [::clock_buffer $trunk_cell clk_north $north [::centroid $north]] inst north_tap net
    lappend leaf_nets $net
}

# TRUNK
# The root stands in the first row inside the clk pin. It drives a trunk buffer north and one south and the relay to the
# north strip's tap beside it, and two relays at the east column's west side across the channel next to the pin, one
# for the east taps above the channel and one for those below.
set pin_y [lindex [::clock_point [lindex [$clk_port getBPins] 0]] 1]
set root_point [list $core_west $pin_y]

set north_loads {}
set south_loads {}
foreach input $west_taps {
    if {[lindex [::clock_point $input] 1] > $pin_y} { lappend north_loads $input } else { lappend south_loads $input }
}
set east_north {}
set east_south {}
foreach input $east_taps {
    if {[lindex [::clock_point $input] 1] > $pin_y} { lappend east_north $input } else { lappend east_south $input }
}
set root_loads {}
foreach {side loads} [list north $north_loads south $south_loads] {
    if {![llength $loads]} continue
    lassign [::clock_buffer $trunk_cell clk_trunk_$side $loads [list $trunk_x $pin_y]] inst input net
    lappend root_loads $input
    lappend trunk_nets $net
}
foreach {side loads} [list north $east_north south $east_south] {
    if {![llength $loads]} continue
    lassign [::clock_buffer $trunk_cell clk_relay_east_$side $loads [list [expr {$lane_east + 4}] $pin_y]] inst input net
    lappend root_loads $input
    lappend trunk_nets $net
}
if {[llength $north]} {
    lassign [::clock_buffer $trunk_cell clk_relay_north [list $north_tap] [list $trunk_x $pin_y]] inst input net
    lappend root_loads $input
    lappend trunk_nets $net
}
lassign [::clock_buffer $trunk_cell clk_root $root_loads $root_point] inst input net
lappend trunk_nets $net

# PLACEMENT
# The drawn buffers are legalized with the rest and then held, so that neither the tree builder nor repair moves, sizes
# or removes them.
detailed_placement
foreach inst $::clock_drawn {
    $inst setPlacementStatus LOCKED
    lassign [$inst getLocation] x y
    puts [format "Clock trunk: %-24s %-14s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
set_dont_touch [lmap inst $::clock_drawn { $inst getName }]

# LAYERS
# The trunk layers hold from here on, so that the estimates see them. The grade's rule comes with the post-tree hook,
# which makes it.
::route_nets_on_layers $::env(TRUNK_LAYERS) [lmap net $trunk_nets { $net getName }]

# LEAVES
# The tree builder builds below the taps alone; without the list it would buffer the trunk again. pclk keeps the
# builder's own tree, so it is listed too.
set clock_nets [lmap net $leaf_nets { $net getName }]
foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk"} continue
    foreach source [get_property $clock sources] { lappend clock_nets [get_full_name [get_nets -of_objects $source]] }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
puts "Clock trunk: [llength $trunk_nets] trunk nets, leaves below [llength $leaf_nets] taps; $::env(CTS_ARGS)"

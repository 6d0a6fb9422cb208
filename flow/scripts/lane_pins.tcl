set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($unit)}]
set die_ly [expr {[$die yMin] / double($unit)}]
set die_ux [expr {[$die xMax] / double($unit)}]
set die_uy [expr {[$die yMax] / double($unit)}]
set width [expr {$die_ux - $die_lx}]
set height [expr {$die_uy - $die_ly}]

proc bus_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    lsort -dictionary $names
}

# ZONES
# West 350 um, middle 325 um and east 550 um of a 1,225 um lane, kept as shares so that the first synthesis can set the size.
set middle_lx [expr {$die_lx + $width * 350.0 / 1225.0}]
set middle_ux [expr {$die_lx + $width * 675.0 / 1225.0}]

# WEST EDGE
# The clock pin sits at the middle of the edge, where the top's branch for this lane ends, on Metal5, one of the trunk
# layers, as wide as the trunk rule, so that the branch reaches it without leaving the rule or the layers.
set above [concat [bus_bits {smp_data[*]}] rst_n scan_en test_mode]
set below [concat [bus_bits {afe_gain[*]}] [bus_bits {afe_offset[*]}]]
set pitch 4.0
set middle_y [expr {$die_ly + $height / 2.0}]
place_pin -pin_name clk -layer Metal5 -location [list $die_lx $middle_y] -pin_size {2.0 0.4} -force_to_die_boundary
set y $middle_y
foreach name [lreverse $above] {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $name -layer Metal3 -location [list $die_lx $y] -force_to_die_boundary
}
set y $middle_y
foreach name $below {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $name -layer Metal3 -location [list $die_lx $y] -force_to_die_boundary
}

# DECISION LINKS
# A lane's south output and the next lane's north input share an x, and so do the returning pair, so that every link
# crosses the channel as one straight wire.
set pairs {}
foreach bit [bus_bits {xtn_dec_in[*]}] {
    set index [string range $bit [string first "\[" $bit] end]
    lappend pairs [list $bit xts_dec_out$index] [list xtn_dec_out$index xts_dec_in$index]
}
lappend pairs {xtn_stb_in xts_stb_out} {xtn_stb_out xts_stb_in}
set pitch [expr {($middle_ux - $middle_lx) / ([llength $pairs] + 1)}]
set x $middle_lx
foreach pair $pairs {
    set x [expr {$x + $pitch}]
    place_pin -pin_name [lindex $pair 0] -layer Metal4 -location [list $x $die_uy] -force_to_die_boundary
    place_pin -pin_name [lindex $pair 1] -layer Metal4 -location [list $x $die_ly] -force_to_die_boundary
}

# SCAN PORTS
# Chain k enters and leaves at the same x over the west zone, so the top threads it through the stack on straight wires.
set scan_inputs [bus_bits {scan_in[*]}]
set pitch [expr {($middle_lx - $die_lx) / ([llength $scan_inputs] + 1)}]
set x $die_lx
foreach name $scan_inputs {
    set x [expr {$x + $pitch}]
    set index [string range $name [string first "\[" $name] end]
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_uy] -force_to_die_boundary
    place_pin -pin_name scan_out$index -layer Metal4 -location [list $x $die_ly] -force_to_die_boundary
}

# EAST EDGE
# The SRAMs take the north and south ends of the east edge, so the east ports fill the band between them.
set east [concat det_bit det_valid [bus_bits {mark_pos[*]}] mark_load dsk_req [bus_bits {dsk_word[*]}] \
    [bus_bits {dsk_data[*]}] dsk_valid rb_req rb_write [bus_bits {rb_addr[*]}] [bus_bits {rb_wdata[*]}] \
    [bus_bits {rb_rdata[*]}] rb_ack]
set sram_height 0.0
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] eq "BLOCK"} { set sram_height [expr {max($sram_height, [$cell getHeight] / double($unit))}] }
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set band [expr {$height - 2.0 * ($sram_height + $halo_y)}]
set pitch [expr {min(4.0, $band / ([llength $east] + 1))}]
if {$pitch < 1.0} {
    utl::error FLW 901 "East edge band of $band um cannot hold [llength $east] pins"
}
set y [expr {$middle_y + $pitch * ([llength $east] - 1) / 2.0}]
foreach name $east {
    place_pin -pin_name $name -layer Metal3 -location [list $die_ux $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 902 "Pins left without a place: $unplaced"
}

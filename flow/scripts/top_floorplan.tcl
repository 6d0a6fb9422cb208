set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [expr {150 * $unit}]
set column [expr {150 * $unit}]
set channel [expr {20 * $unit}]

# LANES
# Stacked north to south in R0 under the north strip, west column to their left, channels between them. Each lane's
# corner sits on the routing grid (0.48 um across, 0.42 um upward, as the tracks), so that the lane's tracks and pins
# fall on the top's tracks and a trunk reaches the clock pin without a jog.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdc_lane"} { lappend lanes [list [regsub -all {\D} [$inst getName] ""] $inst] }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
if {[llength $lanes] != 4} {
    utl::error FLW 941 "Expected four lanes, found [llength $lanes]"
}
set lane_width [[[lindex $lanes 0] getMaster] getWidth]
set lane_height [[[lindex $lanes 0] getMaster] getHeight]
set pitch_x [expr {round(0.48 * $unit)}]
set pitch_y [expr {round(0.42 * $unit)}]
set x [expr {([$die xMin] + $column) / $pitch_x * $pitch_x}]
set top [expr {[$die yMax] - $strip}]
foreach inst $lanes {
    set y [expr {($top - $lane_height) / $pitch_y * $pitch_y}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] at ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) R0"
    set top [expr {$y - $channel}]
}

# EAST STRIPS
# Beside each lane's east edge, the lanes' deskew, readback and register bus nets run north and south to the east
# column's logic. Cells there are held to half density, so that these nets keep their Metal2 tracks.
set strip_width [expr {40 * $unit}]
foreach inst $lanes {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]
    $blockage setMaxDensity 50
}

proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

proc lane_pin_x {inst pin} {
    set box [[lindex [[[$inst getMaster] findMTerm $pin] getMPins] 0] getBBox]
    microns [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]
}

set die_lx [microns [$die xMin]]
set die_ly [microns [$die yMin]]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]

# WEST EDGE
# Lane k owns afe_sample[8k+7:8k] and afe_gain and afe_offset [12k+11:12k]; they enter at that lane's height.
set pitch 6.0
foreach inst $lanes lane {0 1 2 3} {
    set names {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend names "afe_sample\[$bit\]" }
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} { lappend names "afe_gain\[$bit\]" }
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} { lappend names "afe_offset\[$bit\]" }
    set middle [microns [expr {[lindex [$inst getLocation] 1] + $lane_height / 2}]]
    set y [expr {$middle + $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $die_lx $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}
set between [microns [expr {[lindex [[lindex $lanes 1] getLocation] 1] - $channel / 2}]]
# The clock pin is on Metal5, a trunk layer, as wide as the trunk rule, so the trunk leaves it without a taper.
place_pin -pin_name clk -layer Metal5 -location [list $die_lx [expr {$between - 3.0}]] -pin_size {2.0 0.4} \
    -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $die_lx [expr {$between + 3.0}]] -force_to_die_boundary

# EAST EDGE
set names {}
for {set bit 0} {$bit < 32} {incr bit} { lappend names "fmt_data\[$bit\]" }
lappend names {fmt_lane[0]} {fmt_lane[1]} fmt_valid fmt_ready
set y [expr {($die_ly + $die_uy) / 2.0 + $pitch * ([llength $names] - 1) / 2.0}]
foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $die_ux $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# SCAN CHAINS
# Chains 0 to 7 run through the lanes' own scan pins, so their top pins stand above lane 0 and below lane 3. Chain 8
# holds the pclk registers of the north strip.
set first [lindex $lanes 0]
set last [lindex $lanes end]
for {set chain 0} {$chain < 8} {incr chain} {
    place_pin -pin_name "scan_in\[$chain\]" -layer Metal4 -location [list [lane_pin_x $first "scan_in\[$chain\]"] $die_uy] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer Metal4 -location [list [lane_pin_x $last "scan_out\[$chain\]"] $die_ly] \
        -force_to_die_boundary
}
set lane_ux [microns [expr {[lindex [$first getLocation] 0] + $lane_width}]]
place_pin -pin_name {scan_out[8]} -layer Metal4 -location [list [expr {$lane_ux + 20.0}] $die_ly] -force_to_die_boundary

# NORTH EDGE
# APB and test controls over the middle of the north strip, east of the scan inputs.
set names [list pclk presetn scan_en test_mode {scan_in[8]} apb_sel apb_enable apb_write]
for {set bit 0} {$bit < 12} {incr bit} { lappend names "apb_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_wdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "apb_rdata\[$bit\]" }
lappend names apb_ready apb_slverr
set x [expr {[lane_pin_x $first {scan_in[7]}] + 40.0}]
foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_uy] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    utl::error FLW 942 "Pins left without a place: $unplaced"
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# DESKEW SRAMS
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] != 2} {
    utl::error FLW 911 "Expected two deskew SRAMs, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# The SRAMs stand in the east zone, one halo inside the core's east edge, against the north and south edges. Their
# pins lie on the bottom edge, so the north one stays in R0 and the south one is mirrored to face the lane's centre.
set master [[lindex $srams 0] getMaster]
set x [expr {[$core xMax] - $halo_x * $unit - [$master getWidth]}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
set north_y [expr {[$core yMax] - [$master getHeight]}]
set south_y [$core yMin]

foreach inst $srams y [list $north_y $south_y] orient {R0 MX} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Placed [$inst getName] at ([expr {$x / double($unit)}], [expr {$y / double($unit)}]) $orient"
}

# HALO
# Global placement keeps out of the halo by these blockages; the rows under it are cut in the tap step.
foreach inst $srams {
    set box [$inst getBBox]
    set lx [expr {max([$core xMin], [$box xMin] - $halo_x * $unit)}]
    set ly [expr {max([$core yMin], [$box yMin] - $halo_y * $unit)}]
    set ux [expr {min([$core xMax], [$box xMax] + $halo_x * $unit)}]
    set uy [expr {min([$core yMax], [$box yMax] + $halo_y * $unit)}]
    odb::dbBlockage_create $block $lx $ly $ux $uy
}

# SPARE CELLS
# Every group holds the same cells. Gate inputs and diodes are tied to the group's tielo and outputs stay open. The two
# flops are scan flops with D tied low, reset on their domain's reset and scan enable on scan_en; the stitching hook
# that follows threads them into the chains by location.
#
# Each region of standard cells gets a grid of its own, with as few groups as keep every cell of the level's own
# logic there within SPARE_REACH less SPARE_MARGIN (Manhattan) of a group's centre. The margin leaves room for
# legalization and for the buffers that the tree and repair add later.
#
# A flop hangs on its clock port's own net, so that the tree builder puts it on the ungated leaf of the logic around
# it. In the top's north strip one flop of each group is on pclk and one on clk. In the top's west column the drawn
# clock files every clk register under the nearest lane's AFE leaf, whose delay is balanced by measurement, so only
# the groups inside an AFE cluster's height carry flops.
#
# The flow sources hooks inside a procedure, so the work is done in procedures of a namespace of its own.

namespace eval ::spare {
    variable gates {mux2_1 1 nand2_1 2 nor2_1 2 xor2_1 1 a21oi_1 1 o21ai_1 1 inv_1 2 buf_4 1 dlygate4sd3_1 1 antennanp 2}
    variable flop sdfrbp_1
}

proc ::spare::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc ::spare::centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of the level's own logic: every standard cell that is not a filler, a tap or a spare.
proc ::spare::logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match spare_* [$inst getName]]} continue
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        lappend cells [centre $inst]
    }
    return $cells
}

# REGIONS
# Each region is {name xl yl xu yu} in um.
proc ::spare::lane_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cxl cyl cxu cyu
    # The SRAMs' halos: for each SRAM, the largest placement blockage around it that the floorplan made.
    set halos {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        set best {}
        set best_area 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} continue
            set area [expr {double([$box dx]) * [$box dy]}]
            if {$area > $best_area} {
                set best_area $area
                set best [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
        if {![llength $best]} { utl::error FLW 960 "Spare cells: no halo around [$inst getName]" }
        lappend halos $best
    }
    if {[llength $halos] != 2} { utl::error FLW 961 "Spare cells: expected two SRAMs, found [llength $halos]" }
    set split [tcl::mathfunc::min {*}[lmap halo $halos { lindex $halo 0 }]]
    set middle [expr {($cyl + $cyu) / 2}]
    set band_low $cyl
    set band_high $cyu
    foreach halo $halos {
        if {[lindex $halo 3] < $middle} { set band_low [expr {max($band_low, [lindex $halo 3])}] }
        if {[lindex $halo 1] > $middle} { set band_high [expr {min($band_high, [lindex $halo 1])}] }
    }
    list [list logic $cxl $cyl $split $cyu] [list sram_band $split $band_low $cxu $band_high]
}

proc ::spare::top_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] cxl cyl cxu cyu
    set west Inf
    set east -Inf
    set north -Inf
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rdc_lane"} continue
        set box [$inst getBBox]
        set west [expr {min($west, [um [$box xMin]])}]
        set east [expr {max($east, [um [$box xMax]])}]
        set north [expr {max($north, [um [$box yMax]])}]
    }
    if {$west == Inf} { utl::error FLW 962 "Spare cells: no lane found" }
    list [list west $cxl $cyl $west $north] [list east $east $cyl $cxu $north] [list north $cxl $north $cxu $cyu]
}

# GRID
# Group centres of an nx by ny grid of tiles over the region.
proc ::spare::grid_points {region nx ny} {
    lassign $region name xl yl xu yu
    set points {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend points [list [expr {$xl + ($i + 0.5) * ($xu - $xl) / $nx}] [expr {$yl + ($j + 0.5) * ($yu - $yl) / $ny}]]
        }
    }
    return $points
}

proc ::spare::covers {points cells reach} {
    foreach cell $cells {
        lassign $cell x y
        set hit 0
        foreach point $points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} { set hit 1; break }
        }
        if {!$hit} { return 0 }
    }
    return 1
}

# The grid of fewest groups that covers the region's cells; ties go to the squarer tiles.
proc ::spare::region_grid {region cells reach} {
    lassign $region name xl yl xu yu
    set inside {}
    foreach cell $cells {
        lassign $cell x y
        if {$x >= $xl && $x < $xu && $y >= $yl && $y < $yu} { lappend inside $cell }
    }
    if {![llength $inside]} { return {} }
    set candidates {}
    for {set nx 1} {$nx <= 40} {incr nx} {
        for {set ny 1} {$ny <= 40} {incr ny} {
            set tile_x [expr {($xu - $xl) / $nx}]
            set tile_y [expr {($yu - $yl) / $ny}]
            # A grid whose tiles' half-diagonal is beyond the reach cannot cover a full region; sparse ones may still.
            lappend candidates [list [expr {$nx * $ny}] [expr {abs($tile_x - $tile_y)}] $nx $ny]
        }
    }
    foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $candidates]] {
        lassign $candidate count skew nx ny
        set points [grid_points $region $nx $ny]
        if {[covers $points $inside $reach]} {
            puts [format "Spare cells: region %-9s %4d cells, grid %d x %d, tiles %.1f x %.1f um" $name \
                [llength $inside] $nx $ny [expr {($xu - $xl) / $nx}] [expr {($yu - $yl) / $ny}]]
            return $points
        }
    }
    utl::error FLW 963 "Spare cells: no grid up to 40 x 40 covers region $name"
}

# The west column's grid is one column whose rows stand at the AFE clusters' centres and at equal steps between them,
# so that every cluster holds a group with flops. The step is the clusters' pitch divided by the fewest parts that
# cover the column's cells.
proc ::spare::cluster_grid {region cells reach clusters} {
    lassign $region name xl yl xu yu
    set inside {}
    foreach cell $cells {
        lassign $cell x y
        if {$x >= $xl && $x < $xu && $y >= $yl && $y < $yu} { lappend inside $cell }
    }
    set centres [lsort -real [lmap {lane span} $clusters { expr {([lindex $span 0] + [lindex $span 1]) / 2} }]]
    if {[llength $centres] < 2} { utl::error FLW 967 "Spare cells: fewer than two AFE clusters in region $name" }
    set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]
    set x [expr {($xl + $xu) / 2}]
    for {set parts 1} {$parts <= 16} {incr parts} {
        set step [expr {$pitch / $parts}]
        set first [expr {[lindex $centres 0] - floor(([lindex $centres 0] - $yl) / $step) * $step}]
        set points {}
        for {set y $first} {$y < $yu} {set y [expr {$y + $step}]} { lappend points [list $x $y] }
        if {[covers $points $inside $reach]} {
            puts [format "Spare cells: region %-9s %4d cells, one column of %d rows at the AFE clusters' pitch of %.1f um in %d parts" \
                $name [llength $inside] [llength $points] $pitch $parts]
            return $points
        }
    }
    utl::error FLW 968 "Spare cells: no grid on the AFE clusters covers region $name"
}

# CONNECTIONS
# The net of a clock port, and the reset of that clock's domain: the reset net (traced back through buffers and
# inverters) that most of the domain's flops share, tie cells aside.
proc ::spare::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 964 "Spare cells: no net on port $name" }
    $bterm getNet
}

proc ::spare::root_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { return $net }
        set driver [$output getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc ::spare::domain_reset {clock_net} {
    array set count {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set net [root_net [$reset getNet]]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        incr count([$net getName])
    }
    set best ""
    set most 0
    foreach {name number} [array get count] {
        if {$number > $most} { set best $name; set most $number }
    }
    if {$best eq ""} { utl::error FLW 965 "Spare cells: no reset found for the flops on [$clock_net getName]" }
    puts "Spare cells: flops on [$clock_net getName] take reset $best, shared by $most of its flops"
    [ord::get_db_block] findNet $best
}

# AFE CLUSTERS
# The top's west-column clk registers, filed by the lane whose clk pin is nearest in height, as the drawn clock files
# them; each cluster's height is that of its registers.
proc ::spare::afe_clusters {clock_net west_edge} {
    set block [ord::get_db_block]
    set pins {}
    foreach iterm [$clock_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins [list [lindex [centre_of_iterm $iterm] 1] [[$iterm getInst] getName]] }
    }
    set clusters [dict create]
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [centre $inst] x y
        if {$x >= $west_edge} continue
        set lane [lindex [lsort -real -index 0 [lmap pin $pins { list [expr {abs([lindex $pin 0] - $y)}] [lindex $pin 1] }]] 0 1]
        if {![dict exists $clusters $lane]} { dict set clusters $lane [list $y $y] }
        lassign [dict get $clusters $lane] low high
        dict set clusters $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    }
    return $clusters
}

proc ::spare::centre_of_iterm {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUPS
proc ::spare::make_inst {name cell} {
    set master [[ord::get_db] findMaster sg13g2_$cell]
    if {$master eq "NULL"} { utl::error FLW 966 "Spare cells: no cell sg13g2_$cell" }
    odb::dbInst_create [ord::get_db_block] $master $name
}

# The group's cells in rows of about 30 um around the group's centre; detailed placement legalizes them.
proc ::spare::place_group {insts point} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set rows {}
    set current {}
    set width 0
    foreach inst $insts {
        set w [[$inst getMaster] getWidth]
        if {$width + $w > 30 * $unit && [llength $current]} {
            lappend rows [list $width $current]
            set current {}
            set width 0
        }
        lappend current $inst
        incr width $w
    }
    lappend rows [list $width $current]
    lassign $point px py
    set y [expr {round($py * $unit) - [llength $rows] * $row_height / 2}]
    foreach entry $rows {
        lassign $entry width members
        set x [expr {(round($px * $unit) - $width / 2) / $site_width * $site_width}]
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr y $row_height
    }
}

proc ::spare::add_group {index point region clocks resets enable} {
    variable gates
    variable flop
    set block [ord::get_db_block]
    set prefix [format spare_g%02d $index]
    set insts {}
    set tie [make_inst ${prefix}_tielo tielo]
    set low [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L_LO] connect $low
    lappend insts $tie [make_inst ${prefix}_tiehi tiehi]

    foreach {cell count} $gates {
        for {set n 0} {$n < $count} {incr n} {
            set name ${prefix}_$cell[expr {$count > 1 ? "_[string index ab $n]" : ""}]
            set inst [make_inst $name $cell]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} { $iterm connect $low }
            }
            lappend insts $inst
        }
    }
    set n 0
    foreach clock $clocks reset $resets {
        set name ${prefix}_${flop}_[string index ab $n]
        set inst [make_inst $name $flop]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm RESET_B] connect $reset
        [$inst findITerm D] connect $low
        [$inst findITerm SCE] connect $enable
        set q [odb::dbNet_create $block ${name}_q]
        [$inst findITerm Q] connect $q
        # The scan input loops back to the flop's own output until the chains are stitched, as for every scan flop.
        [$inst findITerm SCD] connect $q
        lappend insts $inst
        incr n
    }
    foreach inst $insts {
        if {[$inst findITerm SCD] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    place_group $insts $point
    puts [format "Spare cells: %s in %s at (%.1f, %.1f), %d cells, flops on %s" $prefix $region {*}$point \
        [llength $insts] [expr {[llength $clocks] ? [join [lmap clock $clocks { $clock getName }] " and "] : "none"}]]
}

proc ::spare::insert {} {
    set level $::env(SPARE_LEVEL)
    set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]
    set cells [logic_cells]
    set enable [port_net scan_en]
    set clk [port_net clk]
    set clk_reset [domain_reset $clk]
    if {$level eq "lane"} {
        set regions [lane_regions]
    } else {
        set regions [top_regions]
        set pclk [port_net pclk]
        set pclk_reset [domain_reset $pclk]
        set clusters [afe_clusters $clk [lindex [lsearch -index 0 -inline $regions west] 3]]
        dict for {lane span} $clusters {
            puts [format "Spare cells: AFE cluster of %s from %.1f to %.1f um" $lane {*}$span]
        }
    }
    set index 0
    set flops 0
    foreach region $regions {
        set name [lindex $region 0]
        if {$level eq "top" && $name eq "west"} {
            set points [cluster_grid $region $cells $reach $clusters]
        } else {
            set points [region_grid $region $cells $reach]
        }
        foreach point $points {
            set clocks [list $clk $clk]
            set resets [list $clk_reset $clk_reset]
            if {$level eq "top" && $name eq "north"} {
                set clocks [list $clk $pclk]
                set resets [list $clk_reset $pclk_reset]
            } elseif {$level eq "top" && $name eq "west"} {
                set inside 0
                dict for {lane span} $clusters {
                    lassign $span low high
                    if {[lindex $point 1] >= $low && [lindex $point 1] <= $high} { set inside 1 }
                }
                if {!$inside} {
                    set clocks {}
                    set resets {}
                }
            }
            add_group $index $point $name $clocks $resets $enable
            incr flops [llength $clocks]
            incr index
        }
    }
    # The floorplan's supply rules do not outlive its session, so the new cells' supply pins are joined here.
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    puts "Spare cells: $index groups, $flops flops, against [llength $cells] cells of the level's own logic"
}

::spare::insert
source $::env(SPARE_STITCH)

# Once stitched, the spare flops are held too until they are legalized, so that placement repair neither sizes nor
# removes them; the hold hook frees them for the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

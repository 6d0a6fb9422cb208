set block [ord::get_db_block]
set db [ord::get_db]
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# SCAN TWINS
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue
    set scan [$db findMaster [dict get $twins $plain]]

    set name [$inst getName]
    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $wiring { [$inst findITerm $pin] connect $net }
    if {![dict exists $wiring Q]} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $net
        dict set wiring Q $net
    }
    [$inst findITerm SCE] connect $enable
    # The scan input loops back to the flop's own output until the chains are stitched after global placement.
    [$inst findITerm SCD] connect [dict get $wiring Q]
    incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} { incr plain_left }
}
puts "Scan swap: $swapped flops swapped, $plain_left plain flops left"
if {$plain_left} {
    utl::error FLW 921 "$plain_left flops have no scan twin"
}

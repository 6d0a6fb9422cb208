set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARY
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# KEPT CELLS ALONE
# The picture session drops every standard cell whose name does not match PICTURE_KEEP (the cells an ECO added, or
# the spare cells), so that those stand out against the macros and the grid. Nothing is written back.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_KEEP) [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# PICTURE
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)

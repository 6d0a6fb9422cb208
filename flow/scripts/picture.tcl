set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARY
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# PICTURE
# Signal wires are left out, so that the cells, macros, clock nets and grid read at a glance.
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] -display_option {Nets/Signal false} $::env(PICTURE_PNG)

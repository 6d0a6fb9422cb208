# SPARE CELLS HELD
# Once legalized, the spare groups are locked in place. The top's drawn clock trunk runs down the middle of the west
# column, where those groups stand, and legalizing its buffers had pulled a spare flop 45 um out of its group. The
# flops leave dont_touch here, since the tree builder stops on a dont_touch flop; the gates, diodes and ties keep it.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    if {[$inst findITerm SCD] ne "NULL"} { $inst setDoNotTouch 0 }
    incr held
}
puts "Spare cells: $held held in place"

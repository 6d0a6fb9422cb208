# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced against the registers only coarsely.
# Their clock pins are taken off the clock net here and hung after the tree on the leaf buffer of their own output
# registers (sram_clock_attach.tcl), so that the read path's launch and capture share a last buffer.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
    puts "SRAM clock: [$inst getName]/A_CLK taken off [lindex $::sram_clock_pins end 1] for the tree"
}
if {![llength $::sram_clock_pins]} {
    error "SRAM clock: no SRAM clock pin found"
}

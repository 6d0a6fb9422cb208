source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
set flops [scan_flops]
if {$chains == 0 || [llength $flops] < $chains} {
    utl::error FLW 931 "Cannot stitch [llength $flops] scan flops into $chains chains"
}

# CHAINS
# One stripe of equal count a chain, west to east. A chain enters on the north edge, snakes through its stripe from north
# to south and leaves on the south edge.
set index 0
foreach stripe [stripes $flops $chains] {
    set ordered [snake_order $stripe]
    chain_tail $index [thread_flops [chain_head $index] $ordered]
    puts "Scan chain $index: [llength $ordered] flops"
    incr index
}

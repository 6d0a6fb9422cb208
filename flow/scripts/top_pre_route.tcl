# Before the top's global route: diodes beside the lanes' pins, then the trunks' rule and layers.
source [file join [file dirname [info script]] top_antennas.tcl]
source [file join [file dirname [info script]] trunk_routing.tcl]

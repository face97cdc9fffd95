# After the placement repair: scan enable trees, then new cells into the boundary regions

set here [file dirname [file normalize [info script]]]
source [file join $here scan_enable.tcl]
source [file join $here regions.tcl]

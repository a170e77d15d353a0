source [file join [file dirname [info script]] release_strips.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]

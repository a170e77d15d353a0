source [file join [file dirname [info script]] .. pre_global_route.tcl]
source [file join [file dirname [info script]] .. .. tools repair_missed.tcl]

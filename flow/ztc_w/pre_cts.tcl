source [file join [file dirname [info script]] .. cts.tcl]
source [file join [file dirname [info script]] .. .. tools repair_missed.tcl]

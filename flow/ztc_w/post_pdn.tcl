source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] .. ties.tcl]

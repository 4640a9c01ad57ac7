source [file join [file dirname [info script]] .. txsched pins.tcl]

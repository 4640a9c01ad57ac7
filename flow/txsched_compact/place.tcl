source [file join [file dirname [info script]] .. txsched place.tcl]

source [file join [file dirname [info script]] .. txsched route.tcl]

source [file join [file dirname [info script]] .. txsched pdn.tcl]

source [file join [file dirname [info script]] .. txsched cts.tcl]

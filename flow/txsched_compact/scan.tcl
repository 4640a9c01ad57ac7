source [file join [file dirname [info script]] .. txsched scan.tcl]

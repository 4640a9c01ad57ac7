source [file join [file dirname [info script]] .. txsched eco.tcl]

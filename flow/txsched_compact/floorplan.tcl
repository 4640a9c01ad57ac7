source [file join [file dirname [info script]] .. txsched floorplan.tcl]

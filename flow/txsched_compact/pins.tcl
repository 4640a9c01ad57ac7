# The block keeps the compact derivative's signal pins, which revisions 3 and 4 kept too, so that the chip's top
# sees the same abstract. The positions were placed by release 1.0's pin script on this outline.
source [file join [file dirname [info script]] pin_positions.tcl]

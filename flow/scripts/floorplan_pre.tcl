# Settings ahead of the floorplan

source [file join [file dirname [info script]] dont_use.tcl]
source [file join [file dirname [info script]] keep_cells.tcl]

source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] .. grade_1g route_pre.tcl]

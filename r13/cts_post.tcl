# The chains are ordered in a scope of their own, so that none of their variables reach the grade's script.
apply [list {} [list source [file join [file dirname [info script]] scan_leaf_order.tcl]]]
source [file join [file dirname [info script]] hold_cells.tcl]
source [file join [file dirname [info script]] .. grade_1g cts_post.tcl]

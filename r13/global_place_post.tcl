# The spares go in first, so that the scan stitch of the released hook takes their flops into the chains of their
# clocks.
source [file join [file dirname [info script]] spares.tcl]
insert_spares
source [file join [file dirname [info script]] .. flow global_place_post.tcl]

source [file join [file dirname [info script]] .. flow kit_views.tcl]

# Kit views for one corner (SS, TT or FF), then the routed DEF and, when given, its SPEF.
proc read_layout {def corner {spef ""}} {
    foreach library [kit_liberty $corner] {
        read_liberty $library
    }
    read_kit_lefs
    read_def $def
    if {$spef ne ""} {
        read_spef $spef
    }
}

# The ICG's clock-to-GCLK arcs carry a when condition, and the timer disables them once SE is held at 1, so no
# clock passes a gate in test mode. The cells are read from a copy without that condition.
proc unconditional_gate {library folder} {
    set input [open $library]
    set text [read $input]
    close $input
    set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$removed == 0} { error "unconditional_gate: no conditional clock gate arc in $library" }
    set copy [file join $folder [file tail $library]]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}

# Kit views for one corner (SS, TT or FF), then the routed DEF and, when given, its SPEF.
proc read_layout {def corner {spef ""} {scratch ""}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
    if {$scratch eq ""} { set scratch [file join [pwd] liberty_$corner] }
    file mkdir $scratch
    foreach vt {R L SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
            if {$group eq "SEQ"} { set library [unconditional_gate $library $scratch] }
            read_liberty $library
        }
    }
    foreach macro $macros {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def
    if {$spef ne ""} {
        read_spef $spef
    }
}

# Libraries of one corner (SS, TT or FF) for a session on the hand-off views. The sequential libraries are taken from
# run-time copies in VIEW_LIBERTY_DIR, in which the clock gates' GCLK arc has no condition. With the kit's condition
# on ENA and SE, the timer passes no clock through a gate whose ENA or SE is held at 1, so scan shift would leave
# every gated register untimed.
proc view_liberty {tag} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set file [lindex [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*] 0]
            if {$file eq ""} { error "view_liberty: no $group $vt library at $tag" }
            if {$group eq "SEQ"} { set file $::env(VIEW_LIBERTY_DIR)/[file tail $file] }
            if {![file readable $file]} { error "view_liberty: no library $file" }
            lappend files $file
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        lappend files $kit/$macro.lib
    }
    return $files
}

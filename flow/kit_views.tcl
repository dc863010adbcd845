# Libraries of one corner (SS, TT or FF) for a timing session outside the flow. The sequential libraries are taken
# from run-time copies in KIT_LIBERTY_DIR, in which the clock gates' GCLK arc has no condition. With the kit's
# condition on ENA and SE, the timer passes no clock through a gate whose ENA or SE is held at 1, so scan shift would
# leave every gated register untimed.
proc kit_liberty {tag} {
    set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set file [lindex [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release.lib*] 0]
            if {$file eq ""} { error "kit_liberty: no $group $vt library at $tag" }
            if {$group eq "SEQ"} { set file $::env(KIT_LIBERTY_DIR)/[file tail $file] }
            if {![file readable $file]} { error "kit_liberty: no library $file" }
            lappend files $file
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        lappend files $kit/$macro.lib
    }
    return $files
}

# Technology, cell and macro abstracts
proc read_kit_lefs {} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_lef $lef_dir/$macro.lef
    }
}

# The timing run of flow/views.tcl outside the stock flow, with the joint input setting of JOINT_INPUTS and the input
# pins of WRITER_CUT taken off their nets before the model is written.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(WRITER_CORNER)
define_corners $corner
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set file [lindex [glob -nocomplain $kit/asap7sc7p5t_${group}_${vt}_[dict get {slow SS typ TT fast FF} $corner]_nldm_$release.lib*] 0]
        if {$file eq ""} { error "model_writer: no $group $vt library at $corner" }
        read_liberty -corner $corner $file
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $kit/$macro.lib
}
read_db $::env(VIEWS_DIR)/$::env(DESIGN_NAME).odb

# CONSTRAINTS AND PARASITICS, as the views
read_sdc $::env(VIEWS_DIR)/views.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_joint_inputs $::env(JOINT_INPUTS)

# The cut removes one branch of a reconvergent cone without a new estimate of the net it leaves.
foreach pin $::env(WRITER_CUT) {
    disconnect_pin [get_nets -of_objects [get_pins $pin]] [get_pins $pin]
    puts "model_writer: $pin taken off its net"
}

write_timing_model -scene $corner $::env(WRITER_MODEL)
puts "model_writer: wrote $::env(WRITER_MODEL)"

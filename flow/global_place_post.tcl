source [file join [file dirname [info script]] scan_stitch.tcl]

# Clock gates and the reset copy go back to PLACED, so that legalization may shift them by a site or two.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_clock_reset.u_gate_*.u_icg} [$inst getName]] ||
        [string match {u_clock_reset.u_rst_core.g_port_copy.*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

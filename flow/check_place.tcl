# LEGAL PLACEMENT
check_placement -verbose

# SUPPLY
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# CONSTRAINTS
# Every endpoint is timed, every port has a delay and every register a clock.
set findings [file join $::env(REPORTS_DIR) 3_check_setup.rpt]
check_setup -verbose > $findings
set report [open $findings]
set text [read $report]
close $report
if {[string trim $text] ne ""} {
    puts $text
    error "check_setup: constraints leave gaps, see $findings"
}

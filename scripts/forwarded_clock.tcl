set corner $::env(FORWARD_CORNER)
set port_name [expr {[info exists ::env(FORWARD_PORT)] ? $::env(FORWARD_PORT) : "axi_clk_out"}]
set master [expr {[info exists ::env(FORWARD_MASTER)] ? $::env(FORWARD_MASTER) : "axi_clk"}]

# LAYOUT AND CONSTRAINTS
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(FORWARD_DEF) $corner $::env(FORWARD_SPEF)
# The port budgets take their reference register from the built tree.
set ::clock_tree_built 1
source $::env(FORWARD_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Early and late arrival of the rising edge of the clock named in the first bracket of report_arrival's line.
proc rise_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# ARRIVALS
set port [get_ports $port_name]
if {$port eq ""} { error "no port $port_name" }
set forwarded ""
foreach clock [all_clocks] {
    if {[lsearch -exact [lmap pin [$clock sources] { get_full_name $pin }] $port_name] >= 0} { set forwarded [get_name $clock] }
}
if {$forwarded eq ""} { error "no clock is defined on $port_name" }
lassign [rise_arrival $port $forwarded] port_early port_late
set port_middle [expr {($port_early + $port_late) / 2.0}]

set mean [mean_clock_arrival $master]
if {$mean == 0.0} { error "no mean arrival of $master (clock not propagated, or no register)" }
set reference [lindex [at_mean_arrival $master] end]
lassign [rise_arrival $reference $master] reference_early reference_late

set report [open $::env(FORWARD_REPORT) w]
foreach {name value} [list corner $corner port $port_name clock $forwarded port_early $port_early port_late $port_late \
                          port_middle [format %.1f $port_middle] master $master register_mean [format %.1f $mean] \
                          reference_pin [get_full_name $reference] reference_middle [format %.1f [expr {($reference_early + $reference_late) / 2.0}]] \
                          port_minus_mean [format %.1f [expr {$port_middle - $mean}]]] {
    puts "$name\t$value"
    puts $report "$name\t$value"
}
close $report

# LIMIT
# The AXI budgets count from the mean arrival, so the forwarded clock must stay within FORWARD_LIMIT ps of it.
set limit [expr {[info exists ::env(FORWARD_LIMIT)] ? $::env(FORWARD_LIMIT) : 30}]
set difference [expr {$port_middle - $mean}]
if {abs($difference) > $limit} {
    puts "forwarded_clock: $port_name [format %.1f $difference] ps from the mean arrival of $master at $corner,\
 limit $limit ps: FAIL"
    exit 1
}
puts "forwarded_clock: $port_name [format %.1f $difference] ps from the mean arrival of $master at $corner,\
 limit $limit ps: PASS"

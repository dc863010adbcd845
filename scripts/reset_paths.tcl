set corner $::env(RESET_PATHS_CORNER)
set input_delay [expr {[info exists ::env(RESET_PATHS_INPUT_DELAY)] ? $::env(RESET_PATHS_INPUT_DELAY) : 0}]
set clear_arcs [expr {[info exists ::env(RESET_PATHS_CLEAR_ARCS)] ? $::env(RESET_PATHS_CLEAR_ARCS) : 1}]
foreach name {RESET_PATHS_DEF RESET_PATHS_SPEF RESET_PATHS_SDC} {
    if {![file readable $::env($name)]} { error "$name: no file $::env($name)" }
}

# LAYOUT AND CONSTRAINTS
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(RESET_PATHS_DEF) $corner $::env(RESET_PATHS_SPEF)
# The port budgets take their reference register from the built tree.
set ::clock_tree_built 1
source $::env(RESET_PATHS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# RESET PORTS AND OUTPUTS
set reset_ports {core_rst_n axi_rst_n tx0_rst_n tx1_rst_n ref_rst_n}
set outputs {
    core_clk {desc_ready gate_req_ready fetch_rsp_ready}
    axi_clk  {axi_awready axi_wready axi_arready axi_bvalid axi_bresp[0] axi_bresp[1] axi_rvalid
              axi_rresp[0] axi_rresp[1]}
}

# Pairs that the RTL joins through the clear of a reset synchronizer and an AND before the pin
set joined {
    core_rst_n {desc_ready gate_req_ready fetch_rsp_ready axi_awready axi_wready axi_arready}
    axi_rst_n  {axi_awready axi_wready axi_arready axi_bvalid axi_bresp[0] axi_bresp[1] axi_rvalid
                axi_rresp[0] axi_rresp[1]}
}

# LAUNCH FROM A CHIP REGISTER
# The one-period bound on each reset port would take the place of the output check, so it is taken off. Each port is
# then launched from every output clock at that clock's mean arrival, as the port budgets count. A delay added on the
# port's own clock and reference pin replaces the one that the constraints gave it. Every other launch is cut from
# each group of outputs, so that a path is timed from its output's clock alone.
set launches [lmap clock [dict keys $outputs] { at_mean_arrival $clock }]
foreach port $reset_ports {
    unset_path_exceptions -setup -from [get_ports $port]
    foreach launch $launches {
        set_input_delay -add_delay {*}$launch $input_delay [get_ports $port]
    }
}
dict for {clock names} $outputs {
    set others {}
    foreach other [all_clocks] {
        if {[get_name $other] ne $clock} { lappend others $other }
    }
    set_false_path -setup -from $others -to [get_ports $names]
}
set sta_preset_clear_arcs_enabled $clear_arcs

# PAIRS
# Each search starts from the port and not from a clock, because a search with a clock in -from found no path for
# some ports after certain earlier searches.
set report [open $::env(RESET_PATHS_REPORT) w]
puts $report [join {corner port output clock delay_ps output_delay_ps slack_ps result} \t]
set failures 0
set timed {}
set worst {}
set rows {}
dict for {clock names} $outputs {
    foreach port $reset_ports {
        set found {}
        foreach path [find_timing_paths -from [get_ports $port] -to [get_ports $names] -path_delay max \
                          -group_path_count 1000 -endpoint_path_count 1] {
            dict set found [get_full_name [get_property $path endpoint]] $path
        }
        foreach output $names {
            set expected [expr {[dict exists $joined $port] && $output in [dict get $joined $port]}]
            if {![dict exists $found $output]} {
                set result [expr {$expected ? "missing" : "none"}]
                if {$expected} {
                    puts "reset_paths: no path from $port to $output, which the RTL joins"
                    incr failures
                }
                dict lappend rows $output [join [list $corner $port $output $clock - - - $result] \t]
                continue
            }
            set path [dict get $found $output]
            set launch [get_property $path startpoint_clock]
            set capture [get_property $path endpoint_clock]
            if {![$path is_output_delay] || $launch in {"" NULL} || $capture in {"" NULL}
                || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
                error "path from $port to $output is not an output check from $clock to $clock"
            }
            set points [get_property $path points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set slack [get_property $path slack]
            set result [expr {$slack < 0 ? "violated" : "met"}]
            if {$slack < 0} { incr failures }
            if {!$expected} { puts "reset_paths: path from $port to $output, which the RTL does not join" }
            lappend timed [list $port $output]
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $port $output] }
            dict lappend rows $output [join [list $corner $port $output $clock [format %.1f $delay] \
                [format %.1f [expr {[$path margin] * 1e12}]] [format %.1f $slack] $result] \t]
        }
    }
}
dict for {output lines} $rows {
    puts $report [join $lines \n]
}
close $report

# OUTPUTS REACHED
# Every output that a reset port reaches, timed or not, must be one of the timed pairs. Another output has no budget
# here, so it fails until it is listed.
set listed [concat {*}[dict values $outputs]]
foreach port $reset_ports {
    foreach path [find_timing_paths -from [get_ports $port] -to [all_outputs] -unconstrained \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set output [get_full_name [get_property $path endpoint]]
        if {$output ni $listed} {
            puts "reset_paths: $port reaches $output, which has no budget here"
            incr failures
        } elseif {[list $port $output] ni $timed} {
            puts "reset_paths: $port reaches $output, but no timed path was found"
            incr failures
        }
    }
}

# VERDICT
set pairs [expr {[llength $reset_ports] * [llength $listed]}]
set joined_count [llength [concat {*}[dict values $joined]]]
if {![llength $timed]} {
    puts "reset_paths: no path found"
    incr failures
}
set worst_text [expr {$worst eq "" ? "none" : [format "%.1f ps (%s to %s)" {*}$worst]}]
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "reset_paths: $corner corner, $pairs pairs, [llength $timed] timed of $joined_count joined,\
 worst slack $worst_text, input delay $input_delay ps, $failures failing: $verdict"
if {$failures} { exit 1 }

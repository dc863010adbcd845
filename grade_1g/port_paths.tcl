proc fail {message} {
    puts "port_paths: FAIL ($message)"
    exit 1
}

foreach name {PORT_PATHS_NETLIST FLOW_HOME KIT_LIBERTY_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set netlist $::env(PORT_PATHS_NETLIST)
if {![file readable $netlist]} { fail "no netlist $netlist" }
set allowed {core_clk axi_clk_out}

# DESIGN
if {[catch {
    source [file join [file dirname [info script]] .. flow kit_views.tcl]
    foreach library [kit_liberty SS] { read_liberty $library }
    read_verilog $netlist
    link_design harwich_dss
} message]} { fail $message }
if {[llength [get_ports -quiet desc_ready]] != 1 || [llength [all_inputs]] < 100} { fail "no harwich_dss ports in $netlist" }

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Worst path of each input and output pair, as "input output delay_ps cells"
proc port_pairs {} {
    set ends [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 1000000 \
                  -endpoint_path_count 1000000 -unique_paths_to_endpoint]
    set pairs [dict create]
    foreach path_end $ends {
        set path [$path_end path]
        set pins [lreverse [$path pins]]
        set key [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
        set delay [expr {[$path arrival] * 1e12}]
        if {[dict exists $pairs $key] && [lindex [dict get $pairs $key] 0] >= $delay} { continue }
        set cells {}
        foreach pin $pins {
            set instance [$pin instance]
            if {$instance ne "NULL" && [get_full_name $instance] ne ""} {
                set cell [get_property $instance ref_name]
                if {[lindex $cells end] ne $cell} { lappend cells $cell }
            }
        }
        dict set pairs $key [list $delay $cells]
    }
    set lines {}
    dict for {key value} $pairs {
        lappend lines [list {*}$key [format %.1f [lindex $value 0]] [lindex $value 1]]
    }
    lsort -index 1 [lsort -index 0 $lines]
}

# FUNCTIONAL MODE
# No clock is defined, so every path from a port is unconstrained and a register ends it. Only the forwarded clock,
# core_clk through the divider's clock gate to axi_clk_out, may reach an output.
set_case_analysis 0 [get_ports test_mode]
set unexpected 0
set forwarded 0
foreach line [port_pairs] {
    lassign $line from to delay cells
    if {[list $from $to] eq $allowed} {
        incr forwarded
        puts "port_paths: func $from -> $to $delay ps (forwarded clock, through [join $cells {, }])"
    } else {
        incr unexpected
        puts "port_paths: func $from -> $to $delay ps, no register (through [join $cells {, }])"
    }
}

# FOR THE RECORD
# Pairs that the asynchronous clears of the reset synchronizers or the test-mode reset bypasses add to those above.
# They are listed and do not fail the check.
set listed [lmap line [port_pairs] { lrange $line 0 1 }]
set sta_preset_clear_arcs_enabled 1
foreach line [port_pairs] {
    lassign $line from to delay cells
    if {[list $from $to] ni $listed} {
        puts "port_paths: func, asynchronous clear $from -> $to $delay ps (through [join $cells {, }])"
    }
}
set sta_preset_clear_arcs_enabled 0
set_case_analysis 1 [get_ports test_mode]
foreach line [port_pairs] {
    lassign $line from to delay cells
    if {[list $from $to] ni $listed} {
        puts "port_paths: test mode $from -> $to $delay ps"
    }
}

if {$forwarded != 1} { fail "no path from core_clk to axi_clk_out, so the search found nothing" }
if {$unexpected > 0} { fail "$unexpected input-to-output paths without a register besides the forwarded clock" }
puts "port_paths: PASS (no input-to-output path without a register besides core_clk -> axi_clk_out)"

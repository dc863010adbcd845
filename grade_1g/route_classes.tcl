# Setup at SS in func after global routing, with propagated clocks and wires estimated from the global routes, by the
# path classes that set the grade's placed timing (runs P6 to P8). A class without a timed path, or a worst slack
# under ROUTE_CLASS_LIMIT (ps), fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# CLASSES
# name, start points, end points. The GATE queue's write address is the index register that the macro's address
# pins read.
set classes [list \
    west_inputs    [get_ports {desc_* fetch_* gate_*} -filter "direction == input"] [all_registers -data_pins] \
    llid_to_pick   [get_pins -quiet {u_decision.u_llid_state.count_q*/CLK}] [get_pins -quiet {u_decision.u_pick.*/D}] \
    fetch_to_skid1 [get_ports fetch_rsp_valid] [get_pins -quiet {u_fetch.g_channel\[1\].skid_data_q*/D}] \
    gate_waddr     [concat [all_inputs] [all_registers -clock_pins]] [get_pins -quiet {u_gate_queue.write_index_q*/D}] \
    core_clk       [all_registers -clock_pins] [all_registers -data_pins]]

set limit [expr {[info exists ::env(ROUTE_CLASS_LIMIT)] ? $::env(ROUTE_CLASS_LIMIT) : 0.0}]
set out [open $::env(ROUTE_CLASS_REPORT) w]
puts $out "route_classes: func setup at SS, $::env(CHECK_STAGE), propagated clocks, wires from the global routes"
puts $out [format "%-16s %10s  %s" class "worst ps" "worst path"]
set status PASS
foreach {name from to} $classes {
    if {[llength $from] == 0 || [llength $to] == 0} {
        puts $out [format "%-16s %10s  no start or end point" $name -]
        set status FAIL
        continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $out [format "%-16s %10s  no timed path" $name -]
        set status FAIL
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $out [format "%-16s %10.1f  %s -> %s" $name $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < $limit} {
        set status FAIL
    }
}
puts $out "route_classes: every class at least $limit ps: $status"
close $out

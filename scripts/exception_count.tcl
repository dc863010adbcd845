set mode $::env(EXCEPTION_MODE)
set sdc_files $::env(EXCEPTION_SDC)
set corner [expr {[info exists ::env(EXCEPTION_CORNER)] ? $::env(EXCEPTION_CORNER) : "SS"}]
set root [file normalize [expr {[info exists ::env(EXCEPTION_ROOT)] ? $::env(EXCEPTION_ROOT) : "."}]]

# LAYOUT
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(EXCEPTION_DEF) $corner [expr {[info exists ::env(EXCEPTION_SPEF)] ? $::env(EXCEPTION_SPEF) : ""}]

# HELD EXCEPTIONS
# Path exceptions are recorded and applied only after each has been asked what it covers. Case analysis acts at once,
# as the rest of the SDC depends on it.
namespace eval ::exceptions {
    variable calls {}
    variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
    variable value_commands {set_case_analysis}
    variable other_commands {set_logic_zero set_logic_one set_logic_dc set_disable_timing set_sense set_clock_sense
                             set_disable_inferred_clock_gating set_min_pulse_width set_max_time_borrow}
}

proc ::exceptions::site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            set file [dict get $frame file]
            if {[string first $::root/ $file] == 0} { set file [string range $file [string length $::root/] end] }
            return $file:[dict get $frame line]
        }
    }
    error "no SDC line for an exception"
}

proc ::exceptions::held {command args} {
    variable calls
    lappend calls [list $command [site] $args]
    if {$command in $::exceptions::value_commands} {
        ::exceptions::real_$command {*}$args
    }
}

foreach command [concat $::exceptions::path_commands $::exceptions::value_commands $::exceptions::other_commands] {
    rename ::$command ::exceptions::real_$command
    interp alias {} ::$command {} ::exceptions::held $command
}

# CONSTRAINTS
# The port budgets take their reference register from the built tree.
set ::clock_tree_built 1
cd $root
foreach file $sdc_files {
    source $file
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# COUNTS
proc ::exceptions::filters {command arguments} {
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {$word in {-comment -name}} {
            incr at
        } elseif {$word eq "-group"} {
            lappend groups [get_clocks [lindex $arguments [incr at]]]
        } elseif {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        }
    }
    if {$command ne "set_clock_groups"} { return [list $filter] }
    if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
    }
    set found {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} { lappend found [list -from $one -to $other] }
        }
    }
    return $found
}

# Endpoints of every path that the filters select, at either delay, and of those the register-to-register ones
# whose launch and capture clocks are the same.
proc ::exceptions::covered {filters} {
    set ends {}
    set inside {}
    foreach filter $filters {
        foreach end [find_timing_paths -path_delay min_max {*}$filter -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            dict set ends $pin 1
            set start [get_property $end startpoint]
            set launch [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            if {![$start is_top_level_port] && $launch ni {"" NULL} && $capture ni {"" NULL}} {
                if {[get_name $launch] eq [get_name $capture]} {
                    dict set inside $pin 1
                }
            }
        }
    }
    list [dict size $ends] [dict size $inside]
}

set results {}
foreach call $::exceptions::calls {
    lassign $call command site arguments
    if {$command in $::exceptions::other_commands} {
        error "$site: $command is not counted by this script"
    }
    if {$command in {set_max_delay set_min_delay}} {
        ::exceptions::real_$command {*}$arguments
    }
}
foreach call $::exceptions::calls {
    lassign $call command site arguments
    if {$command in $::exceptions::path_commands} {
        lassign [::exceptions::covered [::exceptions::filters $command $arguments]] endpoints inside
        lappend results [list $command $site $endpoints $inside $arguments]
    }
}
foreach call $::exceptions::calls {
    lassign $call command site arguments
    if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
        ::exceptions::real_$command {*}$arguments
    }
}

# A value on a port covers the endpoints in its fan-out. Each is lifted in turn and the port timed from core_clk.
foreach call $::exceptions::calls {
    lassign $call command site arguments
    if {$command ni $::exceptions::value_commands} continue
    set ports [get_ports [lindex $arguments end]]
    if {$ports eq ""} { error "$site: $command names no port" }
    set free {}
    foreach port $ports {
        if {[get_property $port direction] ne "input"} { error "$site: $command on an output" }
        unset_case_analysis $port
        if {![llength [find_timing_paths -from $port -path_delay max]]} { lappend free $port }
    }
    foreach port $free { set_input_delay 0 -clock [get_clocks core_clk] $port }
    lassign [::exceptions::covered [list [list -from $ports]]] endpoints inside
    foreach port $free { unset_input_delay -clock [get_clocks core_clk] $port }
    ::exceptions::real_$command {*}$arguments
    lappend results [list $command $site $endpoints $inside $arguments]
}

# REPORT
set timed {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $end endpoint]] 1
}
set timed [dict size $timed]
set output [open $::env(EXCEPTION_REPORT) w]
puts $output [join {mode command site endpoints same_clock arguments} \t]
foreach result $results {
    lassign $result command site endpoints inside arguments
    puts $output [join [list $mode $command $site $endpoints $inside [string map {\t " " \n " "} $arguments]] \t]
}
puts $output [join [list $mode timed_endpoints - $timed - -] \t]
close $output
puts "exception_count: $mode, [llength $results] exceptions, $timed timed endpoints"

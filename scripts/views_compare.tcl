set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)

# Times are in seconds here and written in ps
proc ps {value} { format %.3f [expr {$value * 1e12}] }

# Launch clock and edge time of a path, from its tag
proc launch_of {path} {
    if {![regexp {(?:min|max) (\S+) ([\^v]) } [$path tag] -> name edge]} { error "views_compare: no launch clock in [$path tag]" }
    set waveform [[get_clocks $name] waveform]
    list $name [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
}

proc capture_of {path_end} {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "NULL" || $clock eq ""} { return - }
    get_name $clock
}

if {$side eq "block"} {
    source $::env(KIT_VIEWS_SCRIPT)
    foreach library [kit_liberty $corner] { read_liberty $library }

    # A timer that links into a physical database needs the cell abstracts first. COMPARE_HOOK is sourced once the
    # clocks are propagated, for a setting of the timer.
    if {[info exists ::env(COMPARE_READ_LEFS)]} { read_kit_lefs }
    read_verilog $views/$design.v
    link_design $design
    read_spef $::env(COMPARE_SPEF)
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]
    if {[info exists ::env(COMPARE_HOOK)]} { source $::env(COMPARE_HOOK) }

    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> missing]} { error "views_compare: no annotation count" }
    if {$missing > 0.05 * [llength [get_nets *]]} { error "views_compare: $missing drivers without parasitics" }
    puts "views_compare annotation $missing"
} else {
    # MODEL IN A WRAPPER
    # Each pin of the model cell is tied to a top port of the same name, so the model is timed as a consumer sees it.
    read_liberty $::env(MODEL_LIBERTY)
    set cell [lindex [get_lib_cells */$design] 0]
    if {$cell eq ""} { error "views_compare: no cell $design in $::env(MODEL_LIBERTY)" }
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { continue }
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
        dict set directions [expr {[info exists base] ? $base : $name}] $direction
        unset -nocomplain base
    }
    set wrapper $::env(COMPARE_WORK)/${design}_model_$corner.v
    set output [open $wrapper w]
    puts $output "module ${design}_model ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $output "  [dict get $directions $name] $range$name;"
    }
    puts $output "  $design u_block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${design}_model
    read_sdc $::env(COMPARE_SDC)

    # With ideal clocks the timer takes the model's clock tree latency out of every arc from a clock pin.
    set_propagated_clock [all_clocks]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]]} { lappend clock_ports $name }
    }
    puts "views_compare clock [get_name $clock] [get_property $clock period]"
}
set data_names [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    set name
}]
set data_inputs [get_ports $data_names]

# The model's outputs are captured by every clock, and the constraints make each crossing false.
if {$side eq "model"} {
    foreach clock [all_clocks] {
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
}

# INPUTS
# Setup is the data delay from the port less the capture clock latency plus the check margin, hold the reverse, as a
# timing model holds them, without uncertainty. Path arrivals count from the launch edge of the first period, while
# the path end's arrival can be a period later.
proc input_figures {port} {
    set name [get_full_name $port]
    foreach {check min_max} {setup max hold min} {
        set seen {}
        foreach path_end [find_timing_paths -from $port -path_delay $min_max -group_path_count 8 -endpoint_path_count 1] {
            if {[$path_end is_output_delay]} { continue }
            set clock [capture_of $path_end]
            if {$clock in $seen} { continue }
            lappend seen $clock
            set path [$path_end path]
            set data [expr {[$path arrival] - [[$path start_path] arrival]}]
            set latency [$path_end target_clk_delay]
            set margin [$path_end margin]
            set figure [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
            set kind [expr {[$path_end is_path_delay] ? "delay" : "check"}]
            puts "views_compare input $name $check $clock [ps $figure] $kind [get_full_name [$path_end pin]]"
            set ::timed($name) 1
        }
    }
}

# The model's inputs are launched by each clock in turn.
if {$side eq "model"} {
    foreach clock [all_clocks] {
        set_input_delay 0 -clock $clock $data_inputs
        foreach port $data_inputs { input_figures $port }
        unset_input_delay -clock $clock $data_inputs
    }
    set_input_delay 0 -clock [lindex [all_clocks] 0] $data_inputs
} else {
    foreach port $data_inputs { input_figures $port }
}

# OUTPUTS
# Clock to output counts from the launch edge at the clock port. Paths from data inputs are the feedthroughs.
foreach min_max {max min} {
    foreach path_end [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay $min_max \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set path [$path_end path]
        set start [$path start_path]
        set from [get_full_name [$start pin]]
        set name [get_full_name [$path_end pin]]
        puts "views_compare through $from $name $min_max [ps [expr {[$path arrival] - [$start arrival]}]]"
        set ::timed($from) 1
    }
    # Every path is listed, and the script takes the latest or earliest of each port. -unique_paths_to_endpoint keeps
    # one transition of a pin sequence only, which lost the rising edge of desc_ready at FF, 13.8 ps after its fall.
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $min_max -group_path_count 100000 \
                          -endpoint_path_count 32] {
        set path [$path_end path]
        set from [get_full_name [[$path start_path] pin]]
        set name [get_full_name [$path_end pin]]
        if {$from in $data_names} { continue }
        lassign [launch_of $path] clock edge
        set kind [expr {[$path_end is_path_delay] ? "delay" : "check"}]
        puts "views_compare output $name $min_max [ps [expr {[$path arrival] - $edge}]] $kind $clock $from"
        set ::timed($name) 1
    }
}

# A generated clock on an output carries no data path, so its figures are the clock arrivals at the port.
foreach name $clock_ports {
    if {[info exists ::timed($name)] || [get_property [get_ports $name] direction] ne "output"} { continue }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach min_max {max min} {
        set values {}
        foreach rise_fall {rise fall} {
            set paths [$vertex path_iterator $rise_fall $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                lappend values [list [expr {[$path arrival] - [lindex [launch_of $path] 1]}] [lindex [launch_of $path] 0]]
            }
            $paths finish
        }
        if {![llength $values]} { continue }
        lassign [lindex [lsort -real -index 0 [expr {$min_max eq "max" ? "-decreasing" : "-increasing"}] $values] 0] \
            value clock
        puts "views_compare output $name $min_max [ps $value] clock $clock $clock"
        set ::timed($name) 1
    }
}

# UNTIMED PORTS, with the cells on their nets
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[info exists ::timed($name)] || $name in $clock_ports} { continue }
    set net [get_nets -quiet $name]
    set cells [expr {$net eq "" ? {} : [lsort -unique [lmap pin [get_pins -quiet -of_objects $net] {
        get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    }]]}]
    puts "views_compare untimed $name [expr {[llength $cells] ? [join $cells ,] : "unconnected"}]"
}
puts "views_compare done $side $corner"

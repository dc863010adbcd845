# Timing of one mode at one corner on a routed DEF, in a session of its own as sign-off times it: the kit's views of
# that corner, OpenROAD's extraction with the kit's rules, and the mode's constraints with their port budgets taken from
# the register nearest the mean clock arrival at this corner. It writes the constraints with those registers named (for
# the layout ECO's repair), the slack of every timing endpoint, and the worst slacks and design rule misses.
source [file join [file dirname [info script]] .. flow kit_views.tcl]

set corner $::env(MEASURE_CORNER)
set mode $::env(MEASURE_MODE)
set out $::env(MEASURE_OUT)

foreach library [kit_liberty $corner] {
    read_liberty $library
}
read_kit_lefs
read_def $::env(MEASURE_DEF)
if {$::env(MEASURE_EXTRACT)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(MEASURE_SPEF)
}
read_spef $::env(MEASURE_SPEF)

set ::clock_tree_built 1
set source $::env(MEASURE_SDC)
source $source
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# CONSTRAINTS WITH THEIR REFERENCE REGISTERS
proc resolved {words} {
    set text {}
    foreach {option value} $words {
        switch -- $option {
            -clock         { lappend text "-clock $value" }
            -reference_pin { lappend text "-reference_pin \[get_pins {[get_full_name $value]}\]" }
            default        { error "eco_measure: unexpected option $option in a port budget" }
        }
    }
    join $text " "
}
set handle [open $source]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set budgets {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set budgets $name [resolved [set ::$name]]
    }
}
set text [list "# $mode at $corner: [file tail $source] with the port budgets' reference registers of this corner,"\
               "# written by eco/eco_measure.tcl from [file tail $::env(MEASURE_DEF)]" ""]
set skip 0
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line] || [regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
        continue
    }
    dict for {name words} $budgets {
        set line [string map [list "{*}\$$name" $words] $line]
    }
    lappend text $line
}
lappend text "" "set_propagated_clock \[all_clocks\]"
set handle [open $out.sdc w]
puts $handle [join $text \n]
close $handle
foreach leftover {at_mean_arrival mean_clock_arrival {{*}$}} {
    if {[string first $leftover [join $text \n]] >= 0} { error "eco_measure: '$leftover' is left in the $mode constraints" }
}

# SLACK OF EVERY ENDPOINT
# Register and macro data pins and output ports, with the worst setup and hold slack and the startpoint of the worst
# path of each.
set handle [open $out.tsv w]
puts $handle "check\tendpoint\tslack_ps\tstartpoint"
set counted 0
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} { continue }
        puts $handle [format "%s\t%s\t%.2f\t%s" $check [get_full_name [get_property $path endpoint]] $slack \
                          [get_full_name [get_property $path startpoint]]]
        incr counted
    }
}
close $handle
if {$counted == 0} { error "eco_measure: no timed endpoint" }

set handle [open $out.txt w]
foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "eco_measure: no $check path" }
    puts $handle [format "%s %s %s worst %.2f ps at %s" $mode $corner $check [get_property $worst slack] \
                      [get_full_name [get_property $worst endpoint]]]
}
# The fanout count crashes this timer on the routed netlist; sign-off's electrical check counts fanout.
puts $handle "$mode $corner design rules: slew [sta::max_slew_violation_count], capacitance\
 [sta::max_capacitance_violation_count]"
puts $handle "$mode $corner references: [dict values $budgets]"
close $handle
puts "eco_measure: $mode $corner: $counted endpoint slacks"

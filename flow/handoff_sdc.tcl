source [file join [file dirname [info script]] kit_views.tcl]

# CELLS AND MACROS
read_kit_lefs

# LIBRARIES, one scene per corner
set corners {slow SS typ TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach library [kit_liberty $tag] { read_liberty -corner $corner $library }
}
read_def $::env(HANDOFF_DEF)

# PARASITICS
# The kit's extraction rules and via resistances, as the sign-off timing reads them. The same SPEF serves every
# corner. The first mode's session writes it and the next ones read it.
if {$::env(HANDOFF_EXTRACT)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(HANDOFF_SPEF)
}
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# After the tree every port budget names the register clock pin nearest the mean clock arrival at all three corners.
# Each mode is read in a session of its own, because an input delay with a reference pin can't be replaced or unset.
# The SDC is sourced at the top level to keep its variables in reach.
set ::clock_tree_built 1
set database $::env(HANDOFF_DEF)
set digest [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]

proc resolved {words} {
    set text {}
    foreach {option value} $words {
        switch -- $option {
            -clock         { lappend text "-clock $value" }
            -reference_pin { lappend text "-reference_pin \[get_pins {[get_full_name $value]}\]" }
            default        { error "handoff_sdc: unexpected option $option in a port budget" }
        }
    }
    join $text " "
}

set source $::env(HANDOFF_CONSTRAINTS)
set mode [file rootname [file tail $source]]
source $source

set input [open $source]
set lines [split [string trimright [read $input] \n] \n]
close $input

# Budget variables and the words they stand for
set budgets {}
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        set words [set ::$name]
        if {[lsearch -exact $words -reference_pin] < 0} { error "handoff_sdc: $clock has no reference pin in $mode" }
        dict set budgets $name [resolved $words]
    }
}

set text {}
lappend text "# Hand-off constraints of mode $mode, written by flow/handoff_sdc.tcl from $source and $database"
lappend text "# (sha256 $digest), the routed layout after the clock trees."
lappend text "# Port delays count from a reference pin, the register clock pin nearest the mean clock arrival at"
lappend text "# the slow, typical and fast corners. Clocks are propagated."
lappend text ""
set propagated 0
set dropped 0
foreach line $lines {
    if {$dropped && $line eq "" && [string match "#*" [lindex $text end]]} {
        set dropped 0
        continue
    }
    set dropped 0
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
        if {$sourced ne $::env(PORT_BUDGET_SCRIPT)} { error "handoff_sdc: $source sources $sourced" }
        set dropped 1
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s} $line]} {
        set dropped 1
        continue
    }
    if {!$propagated && [string match "# MODE*" $line]} {
        lappend text "# The trees are built." "set_propagated_clock \[all_clocks\]" ""
        set propagated 1
    }
    dict for {name words} $budgets {
        set line [string map [list "{*}\$$name" $words] $line]
    }
    lappend text $line
}
if {!$propagated} { error "handoff_sdc: no MODE section in $source" }
set text [join $text \n]
foreach leftover {at_mean_arrival mean_clock_arrival {{*}$} /opt/} {
    if {[string first $leftover $text] >= 0} { error "handoff_sdc: '$leftover' is left in the $mode constraints" }
}

set output [open $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc w]
puts $output $text
close $output
puts "handoff_sdc: $mode: [dict size $budgets] port budgets, [dict values $budgets]"

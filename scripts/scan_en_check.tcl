set corner $::env(SCAN_EN_CORNER)
set clocks [expr {[info exists ::env(SCAN_EN_CLOCKS)] ? $::env(SCAN_EN_CLOCKS) : "core_clk tx0_clk tx1_clk ref_clk"}]
foreach name {SCAN_EN_DEF SCAN_EN_SPEF SCAN_EN_SDC} {
    if {![file readable $::env($name)]} { error "$name: no file $::env($name)" }
}

# LAYOUT AND CONSTRAINTS
source [file join [file dirname [info script]] read_layout.tcl]
read_layout $::env(SCAN_EN_DEF) $corner $::env(SCAN_EN_SPEF)
# The port budgets take their reference register from the built tree.
set ::clock_tree_built 1
source $::env(SCAN_EN_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# SE PINS BY DOMAIN
set domains {}
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} { error "no clock $clock in $::env(SCAN_EN_SDC)" }
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == SE"] {
        dict lappend domains [get_full_name $pin] $clock
    }
}

# A flop in no listed domain or in two of them can't be judged, so it fails.
set failures 0
set strays {}
foreach pin [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SE"] {
    set name [get_full_name $pin]
    if {![dict exists $domains $name] || [llength [dict get $domains $name]] != 1} { lappend strays $name }
}
foreach name $strays {
    puts "scan_en_check: $name is clocked by [expr {[dict exists $domains $name] ? [dict get $domains $name] : "none of $clocks"}]"
    incr failures
}

# CHECKS AGAINST THE OWN CLOCK
# Only a setup or hold check of a path launched and captured by the domain's clock counts. A path under a max delay
# or a false path, as the crossings are, is no such check.
proc own_checks {clock pins side} {
    set found {}
    foreach end [find_timing_paths -from [get_clocks $clock] -to $pins -path_delay $side \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set capture [get_property $end endpoint_clock]
        if {$capture in {"" NULL} || [get_name $capture] ne $clock} continue
        if {![$end is_check] || [$end is_path_delay]} continue
        dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    return $found
}

set report [open $::env(SCAN_EN_REPORT) w]
puts $report [join {corner domain pin setup_slack hold_slack} \t]
set summary {}
set total 0
foreach clock $clocks {
    set names [lmap {name owners} $domains { if {$owners ne $clock} continue; set name }]
    if {![llength $names]} {
        puts "scan_en_check: no SE pin in $clock"
        incr failures
        continue
    }
    set pins [get_pins $names]
    set setup [own_checks $clock $pins max]
    set hold [own_checks $clock $pins min]
    set lacking 0
    set missed 0
    set worst {setup {} hold {}}
    foreach name [lsort $names] {
        set row [list $corner $clock $name]
        set bad 0
        foreach {side checks} [list setup $setup hold $hold] {
            if {![dict exists $checks $name]} {
                lappend row none
                set bad 1
                continue
            }
            set slack [dict get $checks $name]
            lappend row [format %.1f $slack]
            if {$slack < 0} { incr missed }
            if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $name]
            }
        }
        incr lacking $bad
        puts $report [join $row \t]
    }
    incr total [llength $names]
    incr failures [expr {$lacking + $missed}]
    lappend summary [list $clock [llength $names] [dict size $setup] [dict size $hold] $lacking $missed \
                         [dict get $worst setup] [dict get $worst hold]]
}
close $report

# REPORT
proc slack_text {worst} {
    if {$worst eq ""} { return "none" }
    format "%.1f ps (%s)" {*}$worst
}
puts [format "%-9s %8s %8s %8s %8s %7s  %-s" domain "SE pins" setup hold lacking missed "worst setup / worst hold"]
foreach line $summary {
    lassign $line clock count setup hold lacking missed worst_setup worst_hold
    puts [format "%-9s %8d %8d %8d %8d %7d  %s / %s" $clock $count $setup $hold $lacking $missed \
              [slack_text $worst_setup] [slack_text $worst_hold]]
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "scan_en_check: $corner corner, $total SE pins in [llength $clocks] domains, $failures failing: $verdict"
if {$failures} { exit 1 }

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRUNK_STAGE)

# LOADING
# One corner is loaded a session, because with both loaded a divided clock takes the slow corner's latency up to its
# divider at the fast one too. The saved constraints name the slow library for the port drivers, clock ports
# included, so a copy that names the corner's own library is read.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(TRUNK_CORNER)
if {[llength [sta::scenes]] != 1 || [[lindex [sta::scenes] 0] name] ne $corner} {
    error "trunk_report: the session must hold the $corner corner alone"
}
read_db $::env(RESULTS_DIR)/$stage.odb

set library_tag [dict get {slow _SS_nldm_ fast _FF_nldm_} $corner]
set input [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [string map [list _SS_nldm_ $library_tag] [read $input]]
close $input
set sdc_copy [file rootname $::env(TRUNK_REPORT)].sdc
set output [open $sdc_copy w]
puts -nonewline $output $constraints
close $output
read_sdc $sdc_copy
source $::env(LAYER_PARASITICS_FILE)

set_propagated_clock [all_clocks]
switch -glob $stage {
    6* { read_spef $::env(RESULTS_DIR)/6_final.spef }
    5* { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}

# LIMITS, ps, judged at the slow corner only
set max_latency [expr {[info exists ::env(TRUNK_MAX_LATENCY)] ? $::env(TRUNK_MAX_LATENCY) : 350}]
set max_latency_axi [expr {[info exists ::env(TRUNK_MAX_LATENCY_AXI)] ? $::env(TRUNK_MAX_LATENCY_AXI) : 420}]
set max_skew [expr {[info exists ::env(TRUNK_MAX_SKEW)] ? $::env(TRUNK_MAX_SKEW) : 80}]
set judged [expr {$corner eq "slow"}]

# Late arrival of the rising edge of a clock at a pin, empty when the pin or the arrival is missing
proc arrival {name clock} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return ""
    }
    with_output_to_variable text {report_arrival -scene $::corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return $late
    }
    return ""
}

# SINKS BY BRANCH
# The clock network is walked from each root through buffers, inverters and clock gates. A sink is a register or
# macro clock pin. It belongs to the domain of its root port, or to axi_clk behind the divider gate, and to the
# regional gate that it lies behind, also when a gate of its own unit follows.
set block [ord::get_db_block]
set sinks [dict create]
proc walk {net clock branch} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set next [[$inst findITerm GCLK] getNet]
            set name [$inst getName]
            if {$next eq "NULL"} {
                continue
            }
            if {$name eq "u_clock_reset.u_gate_axi.u_icg"} {
                walk $next axi_clk $name
            } elseif {[string match u_clock_reset.u_gate_* $name]} {
                walk $next $clock $name
            } else {
                walk $next $clock $branch
            }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] $clock $branch
                }
            }
        } else {
            set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            dict set ::sinks $pin [list $clock $branch]
        }
    }
}
foreach root {core_clk tx0_clk tx1_clk ref_clk} {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
        error "trunk_report: no net $root"
    }
    walk $net $root $root
}

# ARRIVALS
set by_clock [dict create]
set by_branch [dict create]
set sinks_by_branch [dict create]
set failures 0
dict for {name place} $sinks {
    lassign $place clock branch
    set late [arrival $name $clock]
    if {$late eq ""} {
        puts "trunk_report: no $clock arrival at $name"
        incr failures
        continue
    }
    dict lappend by_clock $clock $late
    dict lappend by_branch $branch $late
    dict lappend sinks_by_branch $branch [list $late $name]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc low {values} {
    tcl::mathfunc::min {*}$values
}

proc high {values} {
    tcl::mathfunc::max {*}$values
}

set report [open $::env(TRUNK_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

proc missing {what} {
    line "$what: cannot be computed"
    incr ::failures
}

line "Trunk report, stage $stage, $corner corner alone, ps"

# TRUNK
# The trunk ends at the output of its second buffer, whose net feeds the tree and the gates.
set trunk_end [arrival core_clk_trunk_buffer/Y core_clk]
if {$trunk_end eq ""} {
    missing "core_clk arrival at the trunk end"
} else {
    line ""
    line [format "core_clk port to trunk end (core_clk_trunk_buffer/Y) %.1f" $trunk_end]
}

# BRANCHES
# A gated branch is named by its gate. The ungated branch is every core_clk sink behind no regional gate. The last
# column is the largest difference between a sink of the branch and one of another branch of the same root.
set branches {
    queues    u_clock_reset.u_gate_queues.u_icg core_clk
    shaper    u_clock_reset.u_gate_shaper.u_icg core_clk
    scheduler u_clock_reset.u_gate_sched.u_icg  core_clk
    fetch     u_clock_reset.u_gate_fetch.u_icg  core_clk
    ungated   core_clk                          core_clk
    axi_clk   u_clock_reset.u_gate_axi.u_icg    core_clk
    tx0_clk   tx0_clk                           tx0_clk
    tx1_clk   tx1_clk                           tx1_clk
    ref_clk   ref_clk                           ref_clk
}

line ""
line "Branches"
line [format "%-10s %8s %8s %6s %8s %8s %8s %6s %9s" branch gate_in gate_out sinks min mean max skew to_others]
foreach {label branch root} $branches {
    if {![dict exists $by_branch $branch]} {
        missing "branch $label"
        continue
    }
    set values [dict get $by_branch $branch]

    set gate_in -
    set gate_out -
    if {$branch ne $root} {
        set gate_in [arrival $branch/CLK core_clk]
        set gate_out [arrival $branch/GCLK [expr {$label eq "axi_clk" ? "axi_clk" : "core_clk"}]]
        if {$gate_in eq "" || $gate_out eq ""} {
            missing "clock arrival at $branch"
            continue
        }
        set gate_in [format %.1f $gate_in]
        set gate_out [format %.1f $gate_out]
    }

    set others {}
    foreach {other_label other root_of_other} $branches {
        if {$other ne $branch && $root_of_other eq $root && [dict exists $by_branch $other]} {
            lappend others {*}[dict get $by_branch $other]
        }
    }
    set to_others -
    if {[llength $others]} {
        set to_others [format %.1f [expr {max([high $values] - [low $others], [high $others] - [low $values])}]]
    }

    set skew [expr {[high $values] - [low $values]}]
    line [format "%-10s %8s %8s %6d %8.1f %8.1f %8.1f %6.1f %9s" $label $gate_in $gate_out [llength $values] \
        [low $values] [mean $values] [high $values] $skew $to_others]
}

# EXTREME SINKS
line ""
line "Earliest and latest sink of each branch"
foreach {label branch root} $branches {
    if {[dict exists $sinks_by_branch $branch]} {
        set ordered [lsort -real -index 0 [dict get $sinks_by_branch $branch]]
        foreach {end place} [list earliest [lindex $ordered 0] latest [lindex $ordered end]] {
            line [format "%-10s %-8s %8.1f  %s" $label $end {*}$place]
        }
    }
}

# DOMAINS
# core_clk counts every sink behind the port except those of axi_clk.
line ""
line "Domains"
line [format "%-10s %6s %8s %8s %8s %6s %10s %8s  %s" clock sinks min mean max skew max_insert max_skew verdict]
foreach clock {core_clk axi_clk tx0_clk tx1_clk ref_clk} {
    if {![dict exists $by_clock $clock]} {
        missing "domain $clock"
        continue
    }
    set values [dict get $by_clock $clock]
    set skew [expr {[high $values] - [low $values]}]
    set limit [expr {$clock eq "axi_clk" ? $max_latency_axi : $max_latency}]
    set verdict "not judged"
    if {$judged} {
        set verdict PASS
        if {[high $values] > $limit || $skew > $max_skew} {
            set verdict FAIL
            incr failures
        }
    }
    line [format "%-10s %6d %8.1f %8.1f %8.1f %6.1f %10s %8s  %s" $clock [llength $values] [low $values] \
        [mean $values] [high $values] $skew $limit $max_skew $verdict]
}

# VERDICT
if {$failures} {
    line "trunk_report: $corner corner FAIL, $failures failures"
    close $report
    exit 1
}
line "trunk_report: $corner corner PASS"
close $report

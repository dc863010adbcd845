source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRUNK_STAGE).odb $::env(TRUNK_STAGE).sdc
set_propagated_clock [all_clocks]
switch -glob $::env(TRUNK_STAGE) {
    6* { read_spef $::env(RESULTS_DIR)/6_final.spef }
    5* { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}

# LIMITS, ps at the slow corner
set max_latency [expr {[info exists ::env(TRUNK_MAX_LATENCY)] ? $::env(TRUNK_MAX_LATENCY) : 350}]
set max_latency_axi [expr {[info exists ::env(TRUNK_MAX_LATENCY_AXI)] ? $::env(TRUNK_MAX_LATENCY_AXI) : 420}]
set max_skew [expr {[info exists ::env(TRUNK_MAX_SKEW)] ? $::env(TRUNK_MAX_SKEW) : 80}]
set corner slow

# Late arrival of the rising edge of a clock at a pin
proc arrival {pin clock} {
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
    walk [$block findNet $root] $root $root
}

# LATENCIES
set by_clock [dict create]
set by_branch [dict create]
set failures 0
dict for {name place} $sinks {
    lassign $place clock branch
    set late [arrival [get_pins $name] $clock]
    if {$late eq ""} {
        puts "trunk_report: no $clock arrival at $name"
        incr failures
        continue
    }
    dict lappend by_clock $clock $late
    dict lappend by_branch $branch $late
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low $high [expr {$high - $low}]
}

set report [open $::env(TRUNK_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

# REGIONAL GATES
line "Regional gates of core_clk, $corner corner, ps"
line [format "%-34s %10s %6s %9s %9s %6s" gate clock_pin sinks earliest latest skew]
foreach region {queues shaper sched fetch axi} {
    set gate u_clock_reset.u_gate_$region.u_icg
    set gate_pin [arrival [get_pins $gate/CLK] core_clk]
    if {![dict exists $by_branch $gate]} {
        line "$gate: no sinks"
        incr failures
        continue
    }
    set values [dict get $by_branch $gate]
    lassign [spread $values] low high skew
    line [format "%-34s %10.1f %6d %9.1f %9.1f %6.1f" $gate $gate_pin [llength $values] $low $high $skew]
}
set values [dict get $by_branch core_clk]
lassign [spread $values] low high skew
line [format "%-34s %10s %6d %9.1f %9.1f %6.1f" "ungated branch" - [llength $values] $low $high $skew]

# DOMAINS
line ""
line "Clock domains, $corner corner, ps"
line [format "%-10s %6s %9s %9s %6s %9s %8s  %s" clock sinks earliest insertion skew max_insert max_skew verdict]
foreach clock {core_clk axi_clk tx0_clk tx1_clk ref_clk} {
    set values [dict get $by_clock $clock]
    lassign [spread $values] low high skew
    set limit [expr {$clock eq "axi_clk" ? $max_latency_axi : $max_latency}]
    set verdict PASS
    if {$high > $limit || $skew > $max_skew} {
        set verdict FAIL
        incr failures
    }
    set figures [list $clock [llength $values] $low $high $skew $limit $max_skew $verdict]
    line [format "%-10s %6d %9.1f %9.1f %6.1f %9s %8s  %s" {*}$figures]
}
close $report

if {$failures} {
    puts "trunk_report: $failures failures"
    exit 1
}

source [file join [file dirname [info script]] .. flow kit_views.tcl]
source [file join [file dirname [info script]] .. r13 spares.tcl]
read_kit_lefs
read_def $::env(SPARE_MAP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set problems {}

# Input port and first clock gate behind a pin, through buffers, inverters and clock gates
proc trace_back {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# SPARE CELLS BY GROUP
set planned [dict create]
set tie_of [dict create]
foreach {label master tie} $::spare_cells {
    dict set planned $label $master
    dict set tie_of $label $tie
}
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9_]+)$} $name -> region index label] ||
        $region ni $::spare_regions || ![dict exists $planned $label]} {
        lappend problems "$name: not a planned spare name"
        continue
    }
    if {[dict exists $groups ${region}_$index $label]} {
        lappend problems "$name: twice in its group"
    }
    dict set groups ${region}_$index $label $inst
}
if {[dict size $groups] == 0} {
    puts "spare_map: no spare cells in $::env(SPARE_MAP_DEF): FAIL"
    exit 1
}

# CHECKS AND TABLE
set rows [spare_rows $block]
set keepouts [spare_keepouts $block 0.0]
foreach keepout $keepouts {
    set corners [lmap value [lrange $keepout 1 4] {expr {double($value) / $dbu}}]
    puts [format "Keep-out %s: %.2f %.2f %.2f %.2f um" [string map {\\ {}} [lindex $keepout 0]] {*}$corners]
}
set cells 0
set area 0.0
set widest 0.0
set tallest 0.0
set table {}
set regions [dict create]
set order [lmap group [dict keys $groups] {
    regexp {^(.*)_([0-9]+)$} $group -> region index
    list $group [lsearch $::spare_regions $region] $index
}]
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] {
    set group [lindex $entry 0]
    set members [dict get $groups $group]
    regexp {^(.*)_[0-9]+$} $group -> region
    set low [$block findNet "spare_${group}_low"]
    set high [$block findNet "spare_${group}_high"]
    if {$low eq "NULL" || $high eq "NULL"} {
        lappend problems "$group: no tie net spare_${group}_low or spare_${group}_high"
    }
    set clock ""
    set listed {}
    lassign {Inf Inf -Inf -Inf} x0 y0 x1 y1
    foreach label [dict keys $planned] {
        if {![dict exists $members $label]} {
            lappend problems "$group: no $label"
            continue
        }
        set inst [dict get $members $label]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set wanted [dict get $planned $label]
        if {$master ne $wanted && !($label eq "flop" && [string match SDFH* $master])} {
            lappend problems "$name: $master, planned $wanted"
        }
        lappend listed "$label $master"
        incr cells
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]

        # Placement
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
            lappend problems "$name: [$inst getPlacementStatus]"
        } elseif {[spare_row_at $rows [$box yMin] [$box xMin] [$box xMax]] eq ""} {
            lappend problems "$name: off the rows at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
        }
        set zone [spare_conflict $keepouts [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$zone ne ""} {
            lappend problems "$name: in $zone at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
        }

        # Connections
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$label in {tiehi tielo}} {
                if {$net ne [expr {$label eq "tiehi" ? $high : $low}]} {
                    lappend problems "$name/$pin: not on the group's tie net"
                }
            } elseif {$label eq "flop"} {
                switch $pin {
                    D {
                        if {$net ne $low && $net ne $high} {
                            lappend problems "$name/D: not tied"
                        }
                    }
                    CLK {
                        set clock [trace_back $iterm]
                    }
                    SE {
                        if {$net eq "NULL" || [lindex [trace_back $iterm] 0] ne "scan_en"} {
                            lappend problems "$name/SE: not on scan_en"
                        }
                    }
                    SI {
                        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
                            lappend problems "$name/SI: not in a chain"
                        }
                    }
                    default {
                        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                            lappend problems "$name/$pin: not in a chain"
                        }
                    }
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net ne [expr {[dict get $tie_of $label] eq "high" ? $high : $low}]} {
                    lappend problems "$name/$pin: not tied [dict get $tie_of $label]"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend problems "$name/$pin: output not open"
            }
        }
    }

    # The flop's clock must be its region's: the regional gate on core_clk, or the region's own port.
    lassign $clock port gate
    set expected [dict get {queues core_clk shaper core_clk sched core_clk fetch core_clk ungated core_clk axi core_clk
                            tx0 tx0_clk tx1 tx1_clk ref ref_clk} $region]
    set expected_gate [expr {$region in {queues shaper sched fetch axi} ? "u_clock_reset.u_gate_$region.u_icg" : ""}]
    if {$port ne $expected || $gate ne $expected_gate} {
        lappend problems "$group: flop clocked from '$port' behind '$gate', not the $region region's clock"
    }
    set clock_name [expr {$region eq "axi" ? "axi_clk" : $port}]
    if {$gate ne ""} {
        append clock_name " ([regsub {^u_clock_reset\.(.*)\.u_icg$} $gate {\1}])"
    }
    dict lappend regions $region $group
    dict set clock_of $region $clock_name

    set widest [expr {max($widest, double($x1 - $x0) / $dbu)}]
    set tallest [expr {max($tallest, double($y1 - $y0) / $dbu)}]
    lappend table [list $group $region $clock_name [format %.2f [expr {($x0 + $x1) / 2.0 / $dbu}]] \
        [format %.2f [expr {($y0 + $y1) / 2.0 / $dbu}]] [join $listed ", "]]
}
foreach region $::spare_regions {
    if {![dict exists $regions $region]} {
        lappend problems "$region: no spare group"
    }
}

# MAP
set out [open $::env(SPARE_MAP_OUT) w]
puts $out ".. Generated by make $::env(SPARE_MAP_TARGET) (scripts/spare_map.tcl) from $::env(SPARE_MAP_DEF)."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
foreach row [linsert $table 0 {Group Region Clock {x (um)} {y (um)} {Cells, named spare_<group>_<cell>}}] {
    set first 1
    foreach value $row {
        puts $out [expr {$first ? "   * - $value" : "     - $value"}]
        set first 0
    }
}
close $out

foreach region $::spare_regions {
    if {[dict exists $regions $region]} {
        set count [llength [dict get $regions $region]]
        puts [format "spare_map: %-8s %2d groups, %3d cells, %s" $region $count [expr {$count * [dict size $planned]}] \
            [dict get $clock_of $region]]
    }
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "spare_map: $problem"
    }
    puts "spare_map: [llength $problems] problems in [dict size $groups] groups: FAIL"
    exit 1
}
puts [format "spare_map: %d groups, %d cells, %.2f um2, each within %.2f x %.2f um, on rows, clear of the east strip,\
    the macro halos, the placement blockages and the pin rows, inputs tied, outputs open, flops on their region's clock\
    and in the chains: PASS" [dict size $groups] $cells $area $widest $tallest]

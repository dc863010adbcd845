source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
source [file join [file dirname [info script]] spares.tcl]

proc fail {text} {
    error "metal_trial: $text"
}

# LIBRARIES AND DATABASE
set libraries {}
foreach file [concat $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    if {$file ni $libraries} {
        read_liberty $file
        lappend libraries $file
    }
}
read_db $::env(METAL_TRIAL_START_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# SPARE GROUPS
set tie_of [dict create]
foreach {label master tie} $::spare_cells {
    dict set tie_of $label $tie
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+_[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> group label]} {
        dict set groups $group $label $inst
    }
}
if {[dict size $groups] == 0} {
    fail "no spare cells in [file tail $::env(METAL_TRIAL_START_DB)]"
}

# TIMING
# Functional mode at both corners, on the router's extraction of the copy. A functional net is not timed in shift
# mode, where scan_en turns its capture off. As in flow/eco.tcl, the constraints are read while only the fast scene
# exists, so that the port budgets count from the register that the fast corner chooses.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach scene {func_fast func_slow} {
        read_spef -corner $scene $spef
    }
}

set_mode func
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
set_propagated_clock [all_clocks]
extract $::env(OBJECTS_DIR)/metal_trial_before.spef

# Worst slack in ps of the paths through a pin, or of the whole scene without one
proc worst_slack {scene side {pin ""}} {
    set through [expr {$pin eq "" ? {} : [list -through $pin]}]
    set worst ""
    foreach path [find_timing_paths {*}$through -scenes $scene -path_delay $side -group_path_count 1 \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slacks {pin} {
    set result {}
    foreach scene {func_slow func_fast} {
        foreach side {max min} {
            lappend result [worst_slack $scene $side $pin]
        }
    }
    return $result
}

proc slack_text {values} {
    lassign $values setup_slow hold_slow setup_fast hold_fast
    return [format "setup %.1f ps at SS, %.1f ps at FF, hold %.1f ps at SS, %.1f ps at FF" \
        $setup_slow $setup_fast $hold_slow $hold_fast]
}

set design_before [slacks ""]

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A spare gate is free while every input is on its group's tie net and its output is open.
proc spare_is_free {group label inst} {
    set tie [$::block findNet "spare_${group}_[dict get $::tie_of $label]"]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] ? [$iterm getNet] ne "NULL" : [$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

proc free_spare {group prefix} {
    foreach label [lsort [dict keys [dict get $::groups $group]]] {
        if {[string match ${prefix}_* $label] && [spare_is_free $group $label [dict get $::groups $group $label]]} {
            return $label
        }
    }
    return ""
}

# CANDIDATE NETS
# A candidate is a short logic net that lies wholly within reach of a group's centre: one driver and at least one
# load, all on standard cells, no port, macro, clock, scan or reset pin, and no net of a clock, scan enable or reset
# tree behind it.
# The two spares cost about 30 ps of setup at SS and add to hold.
set reach_um 8.0
set min_setup_ps 200.0
set min_hold_ps 40.0
set timed_per_group 20

# Port or reset register behind a net, through buffers and inverters
proc source_of {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc rejection {net} {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        return "not a plain signal net"
    }
    if {[regexp -nocase {clk|clock|rst|reset|scan} $name]} {
        return "clock, reset or scan name"
    }
    if {[llength [$net getBTerms]]} {
        return "port"
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
            return "macro, physical or spare cell"
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK GCLK SE SI ENA}} {
            return "clock, gate or scan pin"
        }
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        return "not one driver with loads"
    }
    set origin [source_of $net]
    if {[regexp {^(scan_|u_clock_reset\.u_rst_)|_rst_n$} $origin]} {
        return "behind $origin"
    }
    return ""
}

set candidates [dict create]
set rejected [dict create]
set group_centres [dict create]
dict for {group members} $groups {
    lassign {0.0 0.0} sum_x sum_y
    dict for {label inst} $members {
        lassign [centre [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set group_centres $group [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}
set reach [expr {$reach_um * $dbu}]
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 8} {
        continue
    }
    lassign {Inf Inf -Inf -Inf} x0 y0 x1 y1
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    dict for {group point} $group_centres {
        lassign $point cx cy
        if {$x0 < $cx - $reach || $x1 > $cx + $reach || $y0 < $cy - $reach || $y1 > $cy + $reach} {
            continue
        }
        set reason [rejection $net]
        if {$reason ne ""} {
            dict incr rejected $reason
            continue
        }
        set distance [expr {hypot(($x0 + $x1) / 2.0 - $cx, ($y0 + $y1) / 2.0 - $cy) / $dbu}]
        dict lappend candidates $group [list $net $distance]
    }
}
dict for {reason count} $rejected {
    puts [format "Nets near a group left out: %5d, %s" $count $reason]
}

# CHOICE
# Groups are tried in the order of the spare map, or only METAL_TRIAL_GROUP if it is given. In each, the nearest
# candidates are timed, and the first with the setup and hold slack to spare at both corners is taken.
set order {}
foreach region $::spare_regions {
    set indices {}
    foreach group [dict keys $groups] {
        if {[regexp "^${region}_(\[0-9\]+)\$" $group -> index]} {
            lappend indices $index
        }
    }
    foreach index [lsort -integer $indices] {
        lappend order ${region}_$index
    }
}
if {[info exists ::env(METAL_TRIAL_GROUP)] && $::env(METAL_TRIAL_GROUP) ne ""} {
    if {$::env(METAL_TRIAL_GROUP) ni $order} {
        fail "no spare group $::env(METAL_TRIAL_GROUP)"
    }
    set order [list $::env(METAL_TRIAL_GROUP)]
}

set chosen ""
foreach group $order {
    set nand [free_spare $group nand2]
    set inverter [free_spare $group invx1]
    if {$nand eq "" || $inverter eq ""} {
        puts "Group $group: no free NAND2 and inverter"
        continue
    }
    if {![dict exists $candidates $group]} {
        puts "Group $group: no candidate net within $reach_um um"
        continue
    }
    set timed 0
    foreach entry [lsort -real -index 1 [dict get $candidates $group]] {
        lassign $entry net distance
        if {[incr timed] > $timed_per_group} {
            break
        }
        set driver [$net getFirstOutput]
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set values [slacks $pin]
        if {"" in $values} {
            puts [format "Group %s: %s is not timed" $group [$net getName]]
            continue
        }
        lassign $values setup_slow hold_slow setup_fast hold_fast
        set enough [expr {min($setup_slow, $setup_fast) >= $min_setup_ps &&
                          min($hold_slow, $hold_fast) >= $min_hold_ps}]
        puts [format "Group %s: %-24s %4.1f um away, %s%s" $group [$net getName] $distance [slack_text $values] \
            [expr {$enough ? "" : ", too little"}]]
        if {$enough} {
            set chosen [list $group $net $distance $values $nand $inverter]
            break
        }
    }
    if {$chosen ne ""} {
        break
    }
}
if {$chosen eq ""} {
    fail "no net with $min_setup_ps ps of setup and $min_hold_ps ps of hold slack near a group with free spares"
}
lassign $chosen group net distance before nand_label inverter_label
set net_name [$net getName]
set driver [$net getFirstOutput]
set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set loads {}
foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
        lappend loads $iterm
    }
}
set load_names [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set nand [dict get $groups $group $nand_label]
set inverter [dict get $groups $group $inverter_label]
set high [$block findNet "spare_${group}_high"]
set low [$block findNet "spare_${group}_low"]
puts "Chosen: $net_name, the nearest net to group $group ([format %.1f $distance] um from its centre) with at least\
 $min_setup_ps ps of setup and $min_hold_ps ps of hold slack at SS and FF"
puts "  driven by $driver_name ([[[$driver getInst] getMaster] getName]) into [llength $loads] loads:\
 [join $load_names {, }]"
puts "  [slack_text $before]"

# CELLS BEFORE
# Master, place, orientation and status of every instance, fill included, which the change must leave as they are
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# Length, shape count and box of every net's wire, to find the wires that the router moved
proc wire_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set state [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]]
        }
    }
    return $state
}

set cells_before [cell_state]
set wires_before [wire_state]

# REWIRING
# The driver feeds the NAND2's A, whose B stays on the group's tie-high, and its inverter drives the former loads:
# a buffer of two spares. The spare gates and tie nets carry dont_touch from their insertion, which stops every
# connect and disconnect on them (ODB-0369, ODB-0370, ODB-0372), so it is cleared on the two gates and the two tie
# nets, and set again on the tie nets once the gates are wired.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

foreach object [list $nand $inverter $high $low] {
    $object setDoNotTouch 0
}
set inverted [odb::dbNet_create $block "[$nand getName]_y"]
set buffered [odb::dbNet_create $block "[$inverter getName]_y"]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
}
[$nand findITerm A] disconnect
[$nand findITerm A] connect $net
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $buffered
foreach tie [list $high $low] {
    $tie setDoNotTouch 1
}

set touched [list $net $inverted $buffered $high $low]
foreach changed $touched {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_started [clock seconds]
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "-verbose 1"}]
set drc_report $::env(REPORTS_DIR)/metal_trial_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args
set route_seconds [expr {[clock seconds] - $route_started}]

# CHECKS
if {![file exists $drc_report]} {
    fail "the router wrote no violation report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations > 0} {
    fail "the router left $violations violations, listed in [file tail $drc_report]"
}
if {![design_is_routed]} {
    fail "nets left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_trial_antennas.log]
if {$antennas > 0} {
    fail "$antennas antenna violations"
}

set cells_after [cell_state]
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changed_cells "$name added"
    } elseif {$state ne [dict get $cells_before $name]} {
        lappend changed_cells "$name: [dict get $cells_before $name] -> $state"
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changed_cells "$name removed"
    }
}
if {[llength $changed_cells]} {
    fail "[llength $changed_cells] cells changed: [join [lrange $changed_cells 0 9] {; }]"
}

set touched_names [lmap changed $touched {$changed getName}]
set wires_after [wire_state]
set moved_wires {}
dict for {name state} $wires_after {
    if {$name ni $touched_names && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state)} {
        lappend moved_wires $name
    }
}

# TIMING AFTER
extract $::env(OBJECTS_DIR)/metal_trial_after.spef
set driver_pin [get_pins $driver_name]
set after [slacks $driver_pin]
set design_after [slacks ""]
if {min([lindex $after 0], [lindex $after 2]) < 0 || min([lindex $after 1], [lindex $after 3]) < 0} {
    fail "the changed net has negative slack: [slack_text $after]"
}

# REPORT
set out [open $::env(REPORTS_DIR)/metal_trial.rpt w]
proc line {text} {
    puts $text
    puts $::out $text
}
proc at {inst} {
    lassign [$inst getLocation] x y
    return [format "%s %s at %.3f %.3f um %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [$inst getOrient]]
}
line "Metal-only trial on [file tail $::env(METAL_TRIAL_START_DB)] of [file dirname $::env(METAL_TRIAL_START_DB)]"
line "Net: $net_name, driven by $driver_name, [llength $loads] loads: [join $load_names {, }]"
lassign [dict get $group_centres $group] centre_x centre_y
line [format "Group: %s, centre at %.2f %.2f um, net %.1f um from it" $group [expr {$centre_x / $dbu}] \
    [expr {$centre_y / $dbu}] $distance]
line "Spares used: [at $nand], [at $inverter]"
line "Ties: [$nand getName]/B stays on [$high getName], [$nand getName]/A leaves it,\
 [$inverter getName]/A leaves [$low getName]"
line "Slack before: [slack_text $before]"
line "Slack after: [slack_text $after]"
line "Design before: [slack_text $design_before]"
line "Design after: [slack_text $design_after]"
line "Router violations: $violations, antenna violations: $antennas, detailed route $route_seconds s"
line "Cells added, removed, resized or moved: [llength $changed_cells]"
line "Nets rerouted: [llength $touched]"
foreach name $touched_names {
    set length_before [expr {[dict exists $wires_before $name] ? [lindex [dict get $wires_before $name] 0] : 0}]
    set length_after [lindex [dict get $wires_after $name] 0]
    line [format "  rerouted %-28s %6.2f um of wire, %6.2f um before" $name [expr {double($length_after) / $dbu}] \
        [expr {double($length_before) / $dbu}]]
}
line "Other nets whose wires the router moved: [llength $moved_wires]"
foreach name $moved_wires {
    line "  moved $name"
}
line "Run time: [expr {[clock seconds] - $started}] s"
close $out

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

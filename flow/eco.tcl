source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}

# LIBRARIES AND DATABASE
# Libraries are read without corners, so that each scene takes its own set below. The macro views serve both.
set libraries {}
foreach file [concat $::env(FAST_LIB_FILES) $::env(SLOW_LIB_FILES)] {
    if {$file ni $libraries} {
        read_liberty $file
        lappend libraries $file
    }
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# PARASITICS
# The router's extraction reaches the timer only through a SPEF, which each scene reads for itself.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc read_parasitics {spef} {
    foreach {mode scene} $::scenes {
        read_spef -corner $scene $spef
    }
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> missing]} {
        error "eco: no annotation count"
    }
    if {$missing > 0.05 * [llength [get_nets *]]} {
        error "eco: $missing drivers without parasitics"
    }
}

extract $::env(OBJECTS_DIR)/5_4_eco_before.spef

# MODES AND SCENES
# The port budgets of both modes count from a register near the mean clock arrival, which the constraints choose over
# every scene in the session. Both modes therefore read their constraints while only the fast scenes exist, so that
# the register is chosen at the corner where hold is judged. The slow scenes are added afterwards and keep it.
set scenes {func func_fast shift shift_fast}
set_mode func
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
set scenes {func func_slow func func_fast shift shift_slow shift shift_fast}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_before.spef

# SLACK
# Worst setup and hold slack of each scene with its endpoint, and the counts of slew, capacitance and fanout misses
# The forwarded clock ports are left out and judged by sign-off, since the repair does not pad them (see below).
proc worst {scene side} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$endpoint in $::env(ECO_FORWARDED_CLOCKS)} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint]
        }
    }
    if {$worst eq ""} {
        error "eco: no $side path in scene $scene"
    }
    return $worst
}

proc measure {} {
    set result {}
    foreach {mode scene} $::scenes {
        set_mode $mode
        dict set result $scene setup [worst $scene max]
        dict set result $scene hold [worst $scene min]
    }
    set limits {0 0 0}
    foreach mode {func shift} {
        set_mode $mode
        set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                        [sta::max_fanout_violation_count]]
        set limits [lmap total $limits count $counts {expr {$total + $count}}]
    }
    set_mode func
    dict set result limits $limits
    return $result
}

# Hold endpoints under the margin, with their scene and slack
proc short_of_margin {} {
    set found {}
    foreach {mode scene} $::scenes {
        set_mode $mode
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max [expr {$::env(HOLD_SLACK_MARGIN) - 0.005}]] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {$endpoint ni $::env(ECO_FORWARDED_CLOCKS)} {
                lappend found [list $scene $endpoint [get_property $path slack]]
            }
        }
    }
    set_mode func
    return $found
}

set before [measure]
set short_before [short_of_margin]

# CHANGES
# Master, place and connections of every instance, to find what the repair touched
proc snapshot {} {
    set state {}
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

remove_fillers
set original [snapshot]
global_route -start_incremental

# FORWARDED CLOCKS
# axi_clk_out is not padded. The chip's AXI master runs on it, so its pin must stay within 30 ps of the mean axi_clk
# arrival at the AXI registers, from which the AXI budgets count. Three buffers for its output hold in shift took it
# to 89 ps at SS. Its shift output hold keeps the margin that routing left, and the repair below does not pad a port
# whose data is a clock.

repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose

# Only new and resized cells are placed. Every other cell is locked for the legalizer and freed after it.
set edited [snapshot]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]
        && [lindex [dict get $original $name] 0] eq [lindex [dict get $edited $name] 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Wires of every net whose pins changed or moved are destroyed, so that the router draws them afresh.
set placed [snapshot]
set added {}
set resized {}
set moved {}
set touched [dict create]
dict for {name record} $placed {
    lassign $record master location orient pins
    if {![dict exists $original $name]} {
        lappend added [list $name $master]
    } else {
        lassign [dict get $original $name] old_master old_location old_orient old_pins
        if {$master ne $old_master} {
            lappend resized [list $name $old_master $master]
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            lappend moved $name
        } else {
            # A cell that kept its place loses only the wires of the pins that changed net.
            foreach {pin net} $pins {
                if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
                    dict set touched $net 1
                }
            }
            foreach {pin net} $old_pins {
                if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                    dict set touched $net 1
                }
            }
            continue
        }
        foreach {pin net} $old_pins {
            dict set touched $net 1
        }
    }
    foreach {pin net} $pins {
        dict set touched $net 1
    }
}
set removed {}
dict for {name record} $original {
    if {![dict exists $placed $name]} {
        lappend removed [list $name [lindex $record 0]]
        foreach {pin net} [lindex $record 3] {
            dict set touched $net 1
        }
    }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}

global_route -end_incremental
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "-verbose 1"}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args

if {![file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
    error "eco: the router wrote no violation report"
}
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$violations > 0} {
    error "eco: the router left $violations violations, listed in 5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# SLACK AFTER
extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
read_parasitics $::env(OBJECTS_DIR)/5_4_eco_after.spef
set after [measure]
set short [short_of_margin]

# REPORT
set out [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
proc line {text} {
    puts $text
    puts $::out $text
}
line "Post-route ECO on 5_route.odb, setup margin $::env(SETUP_SLACK_MARGIN) ps,\
 hold margin $::env(HOLD_SLACK_MARGIN) ps"
line ""
line [format "%-6s %-11s %-6s %9s %9s  %s" mode scene check before after "endpoint after"]
# A check fails when it ends below its margin and more than 0.01 ps worse than it began, the report's resolution:
# rerouting the nets around an endpoint that the repair could not reach moves its slack by thousandths of a ps. One
# that keeps its margin may lose a little to the new wires around it.
set margins [dict create setup $::env(SETUP_SLACK_MARGIN) hold $::env(HOLD_SLACK_MARGIN)]
set worse 0
foreach {mode scene} $scenes {
    foreach check {setup hold} {
        lassign [dict get $before $scene $check] old
        lassign [dict get $after $scene $check] new endpoint
        line [format "%-6s %-11s %-6s %9.2f %9.2f  %s" $mode $scene $check $old $new $endpoint]
        if {$new < $old - 0.01 && $new < [dict get $margins $check]} {
            incr worse
        }
    }
}
line ""
line "Slew, capacitance and fanout misses before: [join [dict get $before limits] {, }]"
line "Slew, capacitance and fanout misses after: [join [dict get $after limits] {, }]"
line "Router violations after: $violations, antenna violations: $antennas"
foreach {when list} [list before $short_before after $short] {
    line "Hold endpoints under the margin $when: [llength $list]"
    foreach entry $list {
        line [format "  %-11s %8.2f  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
    }
}
line ""
line "Cells added: [llength $added]"
foreach entry $added {
    line "  added [lindex $entry 0] [lindex $entry 1]"
}
line "Cells resized: [llength $resized]"
foreach entry $resized {
    line "  resized [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]"
}
line "Cells removed: [llength $removed]"
foreach entry $removed {
    line "  removed [lindex $entry 0] [lindex $entry 1]"
}
line "Cells moved: [llength $moved]"
foreach name $moved {
    line "  moved $name"
}
line "Nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    line "  rerouted $name"
}
close $out

if {$antennas > 0} {
    error "eco: $antennas antenna violations"
}
if {$worse > 0} {
    error "eco: slack after is worse than before in $worse checks"
}
foreach before_count [dict get $before limits] after_count [dict get $after limits] {
    if {$after_count > $before_count} {
        error "eco: more slew, capacitance or fanout misses after than before"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

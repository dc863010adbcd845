# Timing repair of the routed patch, in both modes at the slow and fast corners, with the constraints that
# eco/eco_measure.tcl wrote for each mode and corner: the same port reference registers as sign-off's sessions pick, and
# OpenROAD's extraction as sign-off reads it. Every start cell stays as it is: the repair and the legalizer change only
# new cells and the nets between cells, and the stage fails if a start cell moved, changed size or went. The nets whose
# pins changed are routed again incrementally.
source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
source $::env(KIT_VIEWS_SCRIPT)

proc fail {text} {
    error "eco_repair: $text"
}

# LIBRARIES AND DATABASE
# The sequential libraries are the run-time copies whose clock gates pass the clock with SE held, so that the gated
# registers are timed in shift as sign-off times them.
set corners {SS FF}
set read_files {}
foreach corner $corners {
    set libraries($corner) [kit_liberty $corner]
    foreach file $libraries($corner) {
        if {$file ni $read_files} {
            read_liberty $file
            lappend read_files $file
        }
    }
}
read_db $::env(ECO_IN_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# MODES AND SCENES, one for each mode and corner
set scenes {}
foreach mode {func shift} {
    foreach corner $corners {
        set scene ${mode}_$corner
        set_mode $scene
        define_scene $scene -mode $scene -liberty $libraries($corner)
        lappend scenes $scene
    }
}
set ::clock_tree_built 1
foreach scene $scenes {
    read_spef -corner $scene $::env(ECO_SPEF)
    read_sdc -mode $scene $::env(ECO_SDC_DIR)/$scene.sdc
}
set_mode func_SS

# SLACK
proc worst {scene side} {
    set_mode $scene
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$endpoint in $::env(ECO_FORWARDED_CLOCKS)} { continue }
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
    }
    if {$worst eq ""} { fail "no $side path in scene $scene" }
    return $worst
}

proc measure {} {
    set result {}
    set slew 0
    set capacitance 0
    foreach scene $::scenes {
        dict set result $scene setup [worst $scene max]
        dict set result $scene hold [worst $scene min]
        incr slew [sta::max_slew_violation_count]
        incr capacitance [sta::max_capacitance_violation_count]
    }
    dict set result limits [list $slew $capacitance]
    set_mode func_SS
    return $result
}

proc short_of_margin {} {
    set found {}
    foreach scene $::scenes {
        set_mode $scene
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max [expr {$::env(HOLD_SLACK_MARGIN) - 0.005}]] {
            set endpoint [get_full_name [get_property $path endpoint]]
            if {$endpoint ni $::env(ECO_FORWARDED_CLOCKS)} {
                lappend found [list $scene $endpoint [get_property $path slack]]
            }
        }
    }
    set_mode func_SS
    return $found
}

proc snapshot {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $state
}

set before [measure]
set short_before [short_of_margin]

# START CELLS
# The cells of the released layout, read from its DEF: a start cell is never moved, and keeps a new size only where
# the new size fits in its place.
set start_cells [dict create]
set handle [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} { break }
    if {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set start_cells [string map {\\ {}} $name] $master
    }
}
close $handle
if {[dict size $start_cells] == 0} { fail "no components in $::env(ECO_START_DEF)" }
proc is_start {inst} {
    dict exists $::start_cells [string map {\\ {}} [$inst getName]]
}

# REPAIR
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
set original [snapshot]
global_route -start_incremental

# Every start cell is locked and marked not to be touched while the repair runs, so that it sizes, buffers, rebuilds
# and moves only the patch's cells and adds buffers on the nets between start cells. No start cell changes size, which
# is checked below.
set locked {}
foreach inst [$block getInsts] {
    if {[is_start $inst]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -remap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose
foreach inst [$block getInsts] {
    if {[is_start $inst]} { $inst setDoNotTouch 0 }
}
# PLACEMENT
# The start cells are still locked; the legalizer places only the new cells.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set placed [snapshot]
set added {}
set resized {}
set moved {}
set touched [dict create]
dict for {name record} $placed {
    lassign $record master location orient pins
    if {![dict exists $original $name]} {
        lappend added [list $name $master]
        foreach {pin net} $pins { dict set touched $net 1 }
        continue
    }
    lassign [dict get $original $name] old_master old_location old_orient old_pins
    if {$location ne $old_location || $orient ne $old_orient} {
        lappend moved $name
        foreach {pin net} [concat $pins $old_pins] { dict set touched $net 1 }
        continue
    }
    if {$master ne $old_master} {
        lappend resized [list $name $old_master $master]
        foreach {pin net} [concat $pins $old_pins] { dict set touched $net 1 }
        continue
    }
    foreach {pin net} $pins {
        if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} { dict set touched $net 1 }
    }
    foreach {pin net} $old_pins {
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} { dict set touched $net 1 }
    }
}
set removed {}
dict for {name record} $original {
    if {![dict exists $placed $name]} {
        lappend removed [list $name [lindex $record 0]]
        foreach {pin net} [lindex $record 3] { dict set touched $net 1 }
    }
}
set start_moved [lmap name $moved {expr {[dict exists $start_cells [string map {\\ {}} $name]] ? $name : [continue]}}]
if {[llength $start_moved] > 0} {
    fail "[llength $start_moved] start cells moved: [lrange $start_moved 0 9]"
}
set start_resized [lmap entry $resized {expr {[dict exists $start_cells [string map {\\ {}} [lindex $entry 0]]] ? [lindex $entry 0] : [continue]}}]
if {[llength $start_resized] > 0} {
    fail "[llength $start_resized] start cells changed size: [lrange $start_resized 0 9]"
}
set start_removed [lmap entry $removed {expr {[dict exists $start_cells [string map {\\ {}} [lindex $entry 0]]] ? [lindex $entry 0] : [continue]}}]
if {[llength $start_removed] > 0} {
    fail "[llength $start_removed] start cells removed: [lrange $start_removed 0 9]"
}

set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}
global_route -end_incremental
set route_args [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : "-verbose 1"}]
detailed_route -output_drc $::env(ECO_REPAIR_DRC) {*}$route_args
if {![file exists $::env(ECO_REPAIR_DRC)]} { fail "the router wrote no violation report" }
set handle [open $::env(ECO_REPAIR_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations > 0} { fail "the router left $violations violations" }
if {![design_is_routed]} { fail "nets left unrouted" }
set antennas [check_antennas]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# REPORT
# Slack after is read again in this session with the router's estimate for the new wires; eco/eco_measure.tcl reads
# the final layout with OpenROAD's extraction afterwards.
set after [measure]
set short [short_of_margin]
set out [open $::env(ECO_REPAIR_REPORT) w]
proc line {text} {
    puts $text
    puts $::out $text
}
line "Timing repair of the routed patch, setup margin $::env(ECO_SETUP_MARGIN) ps, hold margin $::env(HOLD_SLACK_MARGIN) ps"
line [format "%-9s %-6s %9s %9s  %s" scene check before after "endpoint after"]
foreach scene $scenes {
    foreach check {setup hold} {
        lassign [dict get $before $scene $check] old
        lassign [dict get $after $scene $check] new endpoint
        line [format "%-9s %-6s %9.2f %9.2f  %s" $scene $check $old $new $endpoint]
    }
}
line "Slew and capacitance misses before: [join [dict get $before limits] {, }]; after: [join [dict get $after limits] {, }]"
line "Router violations: $violations, antenna violations: $antennas"
foreach {when list} [list before $short_before after $short] {
    line "Hold endpoints under the margin $when: [llength $list]"
    foreach entry $list {
        line [format "  %-9s %8.2f  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
    }
}
line "Cells added: [llength $added]"
foreach entry $added { line "  added [lindex $entry 0] [lindex $entry 1]" }
line "Cells resized: [llength $resized]"
foreach entry $resized { line "  resized [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]" }
line "Cells removed: [llength $removed]"
foreach entry $removed { line "  removed [lindex $entry 0] [lindex $entry 1]" }
line "Cells moved: [llength $moved]"
foreach name $moved { line "  moved $name" }
line "Nets rerouted: [llength $rerouted]"
foreach name $rerouted { line "  rerouted $name" }
close $out
if {$antennas > 0} { fail "$antennas antenna violations" }
orfs_write_db $::env(ECO_REPAIRED_DB)

source $::env(SCRIPTS_DIR)/util.tcl
if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
set session $::env(HOLD_STUDY_SESSION)
set out_dir $::env(HOLD_STUDY_DIR)
set spef $out_dir/6_final.spef
set slack_limit 100

proc table {name header rows} {
    set out [open $::out_dir/${::session}_$name.tsv w]
    puts $out [join $header \t]
    foreach row $rows {
        puts $out [join $row \t]
    }
    close $out
    puts "hold_study: $::session $name, [llength $rows] rows"
}

proc name_of {object} {
    expr {$object in {"" NULL} ? "" : [get_full_name $object]}
}

# A search returns one path for each path group, so the worst of them is taken.
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# LIBRARIES AND DATABASE
# The routed and replay sessions read the libraries without corners, as flow/eco.tcl does, the one-corner session
# only the fast ones, and the power session the typical ones.
set files [dict get {routed {FAST SLOW} fast FAST eco {FAST SLOW} power TYP} $session]
set libraries {}
foreach kind $files {
    foreach file $::env(${kind}_LIB_FILES) {
        if {$file ni $libraries} {
            read_liberty $file
            lappend libraries $file
        }
    }
}
read_db $::env(RESULTS_DIR)/[expr {$session eq "eco" ? "5_route" : "6_final"}].odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
if {$session eq "routed"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
} elseif {$session eq "eco"} {
    set spef $::env(HOLD_STUDY_ECO_SPEF)
}
if {![file readable $spef]} {
    error "hold_study: no parasitics $spef"
}

# POWER
# Hold buffers against the block in the typical corner, with the activity of a gate-level run
if {$session eq "power"} {
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    source $::env(ACTIVITY_READER)
    read_activity $::env(HOLD_STUDY_VCD) $::env(POWER_SCOPE)
    with_output_to_variable text {report_activity_annotation}
    puts $text
    set scene [sta::cmd_scene]
    set rows {}
    foreach inst [get_cells -quiet hold*] {
        if {[regexp {^hold[0-9]+$} [get_full_name $inst]]} {
            lappend rows [list [get_full_name $inst] {*}[sta::instance_power $inst $scene]]
        }
    }
    table buffer_power {instance internal_w switching_w leakage_w total_w} $rows
    table block_power {group internal_w switching_w leakage_w total_w} \
        [lmap group {total sequential combinational clock macro pad} {internal switching leakage total} \
             [sta::design_power $scene] {list $group $internal $switching $leakage $total}]
    exit
}

# MODES AND SCENES
# As in flow/eco.tcl: both modes read their constraints while only the fast scenes exist, and the slow scenes are
# added afterwards.
proc read_parasitics {} {
    foreach {mode scene} $::scenes {
        read_spef -corner $scene $::spef
    }
}

set scenes {func func_fast shift shift_fast}
set_mode func
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_parasitics

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

if {$session ne "fast"} {
    set_mode func
    define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    set scenes {func func_slow func func_fast shift shift_slow shift shift_fast}
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
read_parasitics

# ENDPOINTS
# Worst hold path of every endpoint at the fast corner. The clock skew is the timer's, launch less capture with the
# reconvergence credit and the uncertainty.
proc endpoints {stage} {
    foreach mode {func shift} {
        set_mode $mode
        set rows {}
        foreach path [find_timing_paths -scenes ${mode}_fast -path_delay min -group_path_count 10000000 \
                          -endpoint_path_count 1 -slack_max $::slack_limit] {
            set skew [expr {[catch {$path clk_skew} value] ? "" : [format %.3f [expr {1e12 * $value}]]}]
            lappend rows [list [name_of [get_property $path endpoint]] [name_of [get_property $path startpoint]] \
                              [name_of [get_property $path startpoint_clock]] [name_of [get_property $path endpoint_clock]] \
                              [format %.3f [get_property $path slack]] $skew]
        }
        table ${stage}_$mode {endpoint startpoint launch_clock capture_clock slack_ps clock_skew_ps} $rows
    }
}

# AXI CLOCK BRANCH
# Hold of the forwarded clock port at the fast corner in both modes, and the delay of each buffer behind the divider
# gate on the port's shift paths: early at the fast corner, and late at the slow corner where the session has it. In
# shift the port's data is the clock tree itself. The delays are the timer's, derated.
proc branch_delays {path} {
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp {^(axi_clk_delay_[0-9]+)/Y$} $pin -> cell] && $previous ne ""} {
            lappend delays $cell [expr {[get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    return $delays
}

proc axi_branch {} {
    set rows {}
    foreach mode {func shift} {
        set_mode $mode
        set path [worst_path [find_timing_paths -scenes ${mode}_fast -path_delay min -to [get_ports axi_clk_out]]]
        if {$path eq ""} {
            error "hold_study: no hold path to axi_clk_out in $mode"
        }
        lappend rows [list output_hold $mode ${mode}_fast [format %.3f [get_property $path slack]]]
        if {$mode eq "shift"} {
            foreach {cell delay} [branch_delays $path] {
                lappend rows [list delay_cell $cell ${mode}_fast [format %.3f $delay]]
            }
        }
    }
    if {[lsearch $::scenes shift_slow] >= 0} {
        set_mode shift
        set path [worst_path [find_timing_paths -scenes shift_slow -path_delay max -to [get_ports axi_clk_out]]]
        if {$path eq ""} {
            error "hold_study: no setup path to axi_clk_out in shift"
        }
        foreach {cell delay} [branch_delays $path] {
            lappend rows [list delay_cell $cell shift_slow [format %.3f $delay]]
        }
    }
    foreach inst [get_cells -quiet axi_clk_delay_*] {
        lappend rows [list master [get_full_name $inst] [get_property $inst ref_name] ""]
    }
    table axi {kind name scene value} $rows
}

if {$session eq "fast"} {
    endpoints final
    axi_branch
    exit
}

# ECO REPLAY
# The repair of flow/eco.tcl on 5_route.odb, up to the legalization before rerouting. Endpoint slacks are taken
# before the repair and before rerouting, on the ECO's own extraction of 5_route.odb.
if {$session eq "eco"} {
    endpoints before
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(FASTROUTE_TCL)
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    remove_fillers
    set original [dict create]
    foreach inst [$block getInsts] {
        dict set original [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design -verbose
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose

    set locked {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $original $name]} {
            lappend added [list $name [[$inst getMaster] getName]]
        } elseif {[dict get $original $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    table added {instance master} $added
    endpoints repaired
    exit
}

# CLOCK OF EACH SINK
# A clock pin is traced to its port through buffers, inverters and clock gates, as flow/scan_stitch.tcl does. The
# branch behind the axi divider gate is axi_clk. The region is the nearest gate of u_clock_reset on the way, as in
# flow/picture.tcl, or the port's own for a sink behind none.
proc clock_of {iterm} {
    set net [$iterm getNet]
    set gate ""
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
                set clock [expr {$gate eq "axi" ? "axi_clk" : $port}]
                set region [expr {$gate ne "" ? $gate : [dict get {core_clk ungated tx0_clk tx0 tx1_clk tx1 ref_clk ref} $port]}]
                return [list $clock $region]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$gate eq "" && [regexp {^u_clock_reset\.u_gate_([a-z]+)\.u_icg$} [$inst getName] -> name]} {
            set gate $name
        }
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return {none none}
}

set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]} continue
    foreach pin {CLK clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} break
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set leaf [[$iterm getNet] getFirstOutput]
    lappend rows [list [$inst getName] [$master getName] {*}[clock_of $iterm] \
                      [expr {$leaf eq "NULL" ? "" : [[$leaf getInst] getName]}]]
}
table sinks {instance master clock region leaf} $rows

# HOLD BUFFERS
# Each cell hold<N> with its input driver and loads, its delay at the fast and slow corner, and the worst hold path
# through it in each mode, at the fast corner and, by slack alone, at the slow one
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set master [$inst getMaster]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set driver [[$input getNet] getFirstOutput]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set fast [expr {([get_property $edge delay_min_rise] + [get_property $edge delay_min_fall]) / 2.0}]
    set slow [expr {([get_property $edge delay_max_rise] + [get_property $edge delay_max_fall]) / 2.0}]
    set row [list $name [$master getName] \
                 [format %.4f [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]] \
                 [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}] \
                 [join $loads " "] [format %.3f $fast] [format %.3f $slow]]
    foreach mode {func shift} {
        set_mode $mode
        set path [worst_path [find_timing_paths -scenes ${mode}_fast -path_delay min -through [get_pins $name/Y] \
                                  -group_path_count 1 -endpoint_path_count 1]]
        if {$path eq ""} {
            lappend row "" "" "" ""
            continue
        }
        lappend row [name_of [get_property $path startpoint]] [name_of [get_property $path endpoint]] \
            [format %.3f [get_property $path slack]]
        set slow [worst_path [find_timing_paths -scenes ${mode}_slow -path_delay min -through [get_pins $name/Y] \
                                  -group_path_count 1 -endpoint_path_count 1]]
        lappend row [expr {$slow eq "" ? "" : [format %.3f [get_property $slow slack]]}]
    }
    lappend rows $row
}
table buffers {instance master area_um2 driver loads fast_ps slow_ps func_start func_end func_slack_ps func_slow_slack_ps
               shift_start shift_end shift_slack_ps shift_slow_slack_ps} $rows

endpoints final
axi_branch

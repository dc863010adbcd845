# TYPICAL CORNER
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] stage_parasitics.tcl]
source $::env(ACTIVITY_READER)
set parasitics [stage_parasitics $::env(CHECK_STAGE) [file dirname $::env(IDLE_POWER_REPORT)]/$::env(CHECK_STAGE).spef]

set limit [expr {[info exists ::env(IDLE_POWER_LIMIT)] ? $::env(IDLE_POWER_LIMIT) : 15.0}]
set report [open $::env(IDLE_POWER_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

# Standard-cell power of one run in mW, after a check that the dump covers the pins
proc cell_power {run vcd} {
    read_activity $vcd $::env(POWER_SCOPE)
    with_output_to_variable counts {report_activity_annotation}
    set annotated 0
    set missing 0
    foreach {all source count} [regexp -all -inline -line {^\s*(\S+)\s+([0-9]+)\s*$} $counts] {
        if {$source ne "unannotated"} {
            incr annotated $count
        } else {
            set missing $count
        }
    }
    set share [expr {$annotated + $missing > 0 ? 100.0 * $annotated / ($annotated + $missing) : 0.0}]
    line [format "%-9s activity on %.1f%% of %d pins, from %s" $run $share [expr {$annotated + $missing}] [file tail $vcd]]
    if {$share < 95.0} {
        line "$run: the dump covers under 95% of the pins"
        return -1
    }

    with_output_to_variable text {report_power -digits 9}
    set groups [dict create]
    foreach {all group watts} [regexp -all -inline -line {^(\w+)\s+\S+\s+\S+\s+\S+\s+([-0-9.e+]+)\s} $text] {
        dict set groups $group [expr {1000.0 * $watts}]
    }
    set total 0.0
    foreach group {Sequential Combinational Clock Macro} {
        if {![dict exists $groups $group]} {
            line "$run: no $group row in the power report"
            return -1
        }
        dict set ::figures $run $group [dict get $groups $group]
    }
    foreach group {Sequential Combinational Clock} {
        set total [expr {$total + [dict get $groups $group]}]
    }
    dict set ::figures $run cells $total
    return $total
}

# RUNS
set figures [dict create]
line "Power at the typical corner, $::env(CHECK_STAGE), parasitics $parasitics"
set sustained [cell_power workload $::env(POWER_WORKLOAD_VCD)]
set idle [cell_power idle $::env(POWER_IDLE_VCD)]
if {$sustained <= 0.0 || $idle < 0.0} {
    line "idle_power: FAIL, no figure for both runs"
    close $report
    exit 1
}

line ""
line [format "%-9s %11s %11s %11s %11s %11s" run sequential combin. clock cells_mW macro_mW]
foreach run {workload idle} {
    line [format "%-9s %11.3f %11.3f %11.3f %11.3f %11.3f" $run [dict get $figures $run Sequential] \
              [dict get $figures $run Combinational] [dict get $figures $run Clock] \
              [dict get $figures $run cells] [dict get $figures $run Macro]]
}
set ratio [expr {100.0 * $idle / $sustained}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
line [format "idle_power: idle %.3f mW is %.1f%% of sustained %.3f mW, limit %.0f%%: %s" $idle $ratio $sustained \
          $limit $verdict]
close $report
if {$verdict ne "PASS"} {
    exit 1
}

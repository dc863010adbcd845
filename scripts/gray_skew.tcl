source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] stage_parasitics.tcl]
set parasitics [stage_parasitics $::env(CHECK_STAGE) [file dirname $::env(GRAY_SKEW_REPORT)]/$::env(CHECK_STAGE).spef]

set limit [expr {[info exists ::env(GRAY_SKEW_LIMIT)] ? $::env(GRAY_SKEW_LIMIT) : 1000.0}]

# GRAY BUSES
# name, launch registers, first synchronizer stage
set buses {
    fifo0_write_pointer u_fifo0.publish_gray_q u_fifo0.u_sync_write_ptr.stage1_q
    fifo0_read_pointer  u_fifo0.rd_gray_q      u_fifo0.u_sync_read_ptr.stage1_q
    fifo1_write_pointer u_fifo1.publish_gray_q u_fifo1.u_sync_write_ptr.stage1_q
    fifo1_read_pointer  u_fifo1.rd_gray_q      u_fifo1.u_sync_read_ptr.stage1_q
    time_to_tx0         u_time.gray_q          u_time_rx0.u_sync_gray.stage1_q
    time_to_tx1         u_time.gray_q          u_time_rx1.u_sync_gray.stage1_q
    time_to_core        u_time.gray_q          u_time_rx_core.u_sync_gray.stage1_q
}

# Registers of a bus by bit, from names such as u_time.gray_q[12]$_DFFE_PP_
proc bits_of {base} {
    set found [dict create]
    foreach cell [get_cells -quiet "$base\\\[*"] {
        set name [get_full_name $cell]
        if {[regexp "^[string map {. \\.} $base]\\\[(\[0-9\]+)\\\]" $name -> bit]} {
            dict set found $bit $cell
        }
    }
    return $found
}

# Clock and late arrival of its rising edge at a register's clock pin
proc clock_latency {cell scene} {
    set pin [get_pins [get_full_name $cell]/CLK]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        return [list $clock $late]
    }
    return {}
}

set report [open $::env(GRAY_SKEW_REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}

# ARRIVALS
# Each bit's figure is the launch clock latency plus the late data path to D, less the capture clock latency. The
# path delay exception on these buses ignores clock latency, so the path's own arrival starts at the launch pin.
set failures 0
set summary {}
line "Gray bus bits of $::env(CHECK_STAGE), parasitics $parasitics, ps: launch latency + data path - capture latency"
line [format "%-20s %-5s %4s %-8s %-8s %9s %9s %9s %9s" bus scene bit launch capture latency path capture figure]
foreach {bus launch_base capture_base} $buses {
    set launch_bits [bits_of $launch_base]
    set capture_bits [bits_of $capture_base]
    if {[dict size $capture_bits] == 0 || [dict size $launch_bits] != [dict size $capture_bits]} {
        line "$bus: [dict size $launch_bits] launch and [dict size $capture_bits] capture registers"
        incr failures
        continue
    }
    foreach scene {slow fast} {
        set figures {}
        foreach bit [lsort -integer [dict keys $capture_bits]] {
            if {![dict exists $launch_bits $bit]} {
                line "$bus bit $bit: no launch register"
                incr failures
                continue
            }
            set launch [dict get $launch_bits $bit]
            set capture [dict get $capture_bits $bit]
            set d_pin [get_pins [get_full_name $capture]/D]
            set ends [find_timing_paths -from $launch -to $d_pin -path_delay max -scenes $scene]
            lassign [clock_latency $launch $scene] launch_clock launch_latency
            lassign [clock_latency $capture $scene] capture_clock capture_latency
            if {[llength $ends] == 0 || $launch_clock eq "" || $capture_clock eq ""} {
                line "$bus bit $bit, $scene: no timed path or no clock arrival"
                incr failures
                continue
            }
            set path [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            set figure [expr {$launch_latency + $path - $capture_latency}]
            lappend figures $figure
            line [format "%-20s %-5s %4d %-8s %-8s %9.1f %9.1f %9.1f %9.1f" $bus $scene $bit $launch_clock \
                      $capture_clock $launch_latency $path $capture_latency $figure]
        }
        if {[llength $figures] > 0} {
            lappend summary [list $bus $scene [llength $figures] [tcl::mathfunc::min {*}$figures] \
                                 [tcl::mathfunc::max {*}$figures]]
        }
    }
}

# SPREAD PER BUS
line ""
line "Gray bus bit-to-bit skew, ps, limit under $limit"
line [format "%-20s %-5s %4s %9s %9s %9s  %s" bus scene bits earliest latest spread verdict]
foreach entry $summary {
    lassign $entry bus scene count low high
    set spread [expr {$high - $low}]
    set verdict PASS
    if {$spread >= $limit} {
        set verdict FAIL
        incr failures
    }
    line [format "%-20s %-5s %4d %9.1f %9.1f %9.1f  %s" $bus $scene $count $low $high $spread $verdict]
}
close $report

if {$failures || [llength $summary] != 14} {
    puts "gray_skew: $failures failures, [llength $summary] of 14 bus and corner pairs measured"
    exit 1
}
puts "gray_skew: all 7 buses under $limit ps at both corners"

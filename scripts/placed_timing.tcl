# Setup and hold of one mode at one corner on a placed DEF, with ideal clocks and wires estimated from placement, in a
# session of its own. It writes the worst slack, the total negative slack and the failing endpoints of each path
# group, the worst paths by endpoint, and the full worst path.
source [file join [file dirname [info script]] read_layout.tcl]

set corner $::env(PLACED_CORNER)
set mode $::env(PLACED_MODE)
set out $::env(PLACED_REPORT)

read_layout $::env(PLACED_DEF) $corner
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PLACED_SDC)
estimate_parasitics -placement

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} { error "placed_timing: no timed endpoint in $mode at $corner" }

# SUMMARY BY PATH GROUP
set worst {}
set total {}
set failing {}
foreach path $paths {
    set slack [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [catch {get_property $clock name} group]} { set group unclocked }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
    if {$slack < 0} {
        dict incr failing $group
        dict set total $group [expr {[expr {[dict exists $total $group] ? [dict get $total $group] : 0}] + $slack}]
    }
}
set handle [open $out w]
puts $handle "placed_timing: $mode $check at $corner, [llength $paths] endpoints, [file tail $::env(PLACED_DEF)]"
puts $handle [format "%-14s %10s %12s %8s" "capture clock" "worst ps" "TNS ps" failing]
dict for {group slack} $worst {
    puts $handle [format "%-14s %10.1f %12.1f %8d" $group $slack \
        [expr {[dict exists $total $group] ? [dict get $total $group] : 0}] \
        [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]]
}
puts $handle ""

# WORST ENDPOINTS
puts $handle "worst endpoints"
set sorted [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]]
foreach row [lrange $sorted 0 39] {
    lassign $row slack from to
    puts $handle [format "%9.1f  %s -> %s" $slack $from $to]
}
puts $handle ""
close $handle

report_checks -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $out

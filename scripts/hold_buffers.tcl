source [file join [file dirname [info script]] .. flow kit_views.tcl]
set def $::env(HOLD_BUFFER_DEF)
set limit [expr {[info exists ::env(HOLD_BUFFER_AREA_LIMIT)] ? $::env(HOLD_BUFFER_AREA_LIMIT) : 400}]

proc verdict {text result} {
    puts "hold_buffers: $text: $result"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# LAYOUT
read_kit_lefs
if {![file readable $def]} {
    verdict "no file $def" FAIL
}
if {[catch {read_def $def} message]} {
    verdict "$def not read ($message)" FAIL
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    verdict "no cells read from $def" FAIL
}

# HOLD BUFFERS
# The hold repair names every cell that it inserts hold<N>, whichever buffer or delay cell it chose. It also resizes
# port buffers to the kit's hold cells (HB1 to HB4), which count too.
set dbu [$block getDbUnitsPerMicron]
set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^hold[0-9]+$} [$inst getName]] && ![string match HB* [$master getName]]} continue
    dict incr count [$master getName]
    dict set area [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# REPORT
set total_count 0
set total_area 0.0
puts [format "%-24s %8s %10s" master cells um2]
foreach name [lsort [dict keys $count]] {
    set cells_of [dict get $count $name]
    set area_of [expr {$cells_of * [dict get $area $name]}]
    puts [format "%-24s %8d %10.1f" $name $cells_of $area_of]
    incr total_count $cells_of
    set total_area [expr {$total_area + $area_of}]
}
set result [expr {$total_area <= $limit ? "PASS" : "FAIL"}]
verdict [format "%d cells, %.1f um2, limit %s um2" $total_count $total_area $limit] $result

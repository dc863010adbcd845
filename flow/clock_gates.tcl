set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Rows of the core, bottom up
set ::core_rows [lsort -integer -index 0 [lmap row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    list $row_y [$row getOrient] [[$row getSite] getWidth] $row_x [[$row getBBox] xMax]
}]]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc row_at {x y} {
    foreach row $::core_rows {
        lassign $row row_y orient site_width row_x row_end
        if {$row_y <= $y && $y < $row_y + $::row_height && $row_x <= $x && $x < $row_end} {
            return $row
        }
    }
    error "clock_gates: no row at $x $y"
}

proc clear_of_fixed {box} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMin] < [lindex $box 2] && [lindex $box 0] < [$other xMax] &&
            [$other yMin] < [lindex $box 3] && [lindex $box 1] < [$other yMax]} {
            return 0
        }
    }
    return 1
}

# REGIONAL GATES AT THE CENTRE
# Queues and scheduler west of the centre, shaper and fetch east of it, the axi_clk divider between them. Each gate
# is held FIRM through global placement so that its enable logic is drawn to it, and released before legalization.
set places {queues {-6 -1} sched {-6 1} shaper {4 1} fetch {4 -1} axi {-1 0}}
dict for {region offset} $places {
    set inst [$block findInst "u_clock_reset.u_gate_$region.u_icg"]
    if {$inst eq "NULL"} {
        error "clock_gates: no clock gate u_clock_reset.u_gate_$region.u_icg"
    }
    lassign $offset step_x step_row
    set x [expr {$centre_x + round($step_x * $dbu)}]
    lassign [row_at $x [expr {$centre_y + $step_row * $::row_height}]] row_y orient site_width row_x
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    while {![clear_of_fixed [list $x $row_y [expr {$x + $width}] [expr {$row_y + $::row_height}]]]} {
        incr x $site_width
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "Clock gate %s at %.2f %.2f um" $region [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
}

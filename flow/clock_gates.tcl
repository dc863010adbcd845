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

# Puts an instance in the row at (x, y), on the row's site grid and east of any fixed cell that it would overlap,
# and holds it FIRM through global placement.
proc place_firm {inst x y label} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [row_at $x $y] row_y orient site_width row_x
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    while {![clear_of_fixed [list $x $row_y [expr {$x + $width}] [expr {$row_y + $::row_height}]]]} {
        incr x $site_width
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts [format "%s at %.2f %.2f um" $label [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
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
    place_firm $inst [expr {$centre_x + round($step_x * $dbu)}] [expr {$centre_y + $step_row * $::row_height}] \
        "Clock gate $region"
}

# RESET COPY AT THE WEST EDGE
# The copy of the core reset synchronizer's second stage gates desc_ready, gate_req_ready and fetch_rsp_ready alone.
# Its clear path runs from core_rst_n's pin on the south edge to those pins on the west edge, and the flow does not
# time it (make reset-paths does), so the flop is held at the west edge beside fetch_rsp_ready's pin, on the way
# between them, instead of beside the rest of the synchronizer.
set copy [$block findInst {u_clock_reset.u_rst_core.g_port_copy.stage2_copy_q$_DFF_PN0_}]
set anchor [$block findBTerm fetch_rsp_ready]
if {$copy eq "NULL" || $anchor eq "NULL"} {
    error "clock_gates: no reset copy or no fetch_rsp_ready pin"
}
lassign [$anchor getFirstPinLocation] pin_found pin_x pin_y
if {!$pin_found} {
    error "clock_gates: fetch_rsp_ready has no placed pin"
}
place_firm $copy [expr {[$core xMin] + round(2 * $dbu)}] $pin_y "Reset copy"

source [file join [file dirname [info script]] .. flow route_pre.tcl]

# EAST EDGE STRIP
# The chip runs its own wires along the east edge 0.1 um away, so nothing of the block may come closer than that but
# the channel pins and the wire that meets each pin. M2, M6 and M7 are closed over the strip, and M4 between the
# pins, one spacing clear of each. M3 and M5 stay open: the router reaches these pins only through a via on the pin
# itself, and with both closed it found no access point on any of the 148 pins (DRT-0073).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_west [expr {[$die xMax] - round(0.1 * $dbu)}]
set m4 [$tech findLayer M4]
set m4_spacing [$m4 getSpacing]

foreach name {M2 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $strip_west [$die yMin] [$die xMax] [$die yMax]
}

set openings {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] == [$die xMax] && [[$box getTechLayer] getName] eq "M4"} {
                lappend openings [list [expr {[$box yMin] - $m4_spacing}] [expr {[$box yMax] + $m4_spacing}]]
            }
        }
    }
}
set openings [lsort -integer -index 0 $openings]
set closed_from [$die yMin]
foreach opening $openings {
    lassign $opening low high
    if {$low > $closed_from} {
        odb::dbObstruction_create $block $m4 $strip_west $closed_from [$die xMax] $low
    }
    set closed_from [expr {max($closed_from, $high)}]
}
odb::dbObstruction_create $block $m4 $strip_west $closed_from [$die xMax] [$die yMax]
puts "East edge strip: [llength $openings] M4 pin openings, M2, M4, M6 and M7 closed within 0.1 um of the edge"

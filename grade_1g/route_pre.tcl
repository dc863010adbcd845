source [file join [file dirname [info script]] .. flow route_pre.tcl]

# EAST EDGE STRIP
# The chip runs its own wires along the east edge 0.1 um away, so the block keeps that strip clear but for the channel
# pins. Every routing layer but the pins' own M4, and every cut layer, is closed over 0.12 um, which keeps the via
# enclosures of wires that turn beside the strip out of it too. M4 stays open, since its tracks there end at the
# edge and only a pin's own wire can use them: an M4 obstruction between the pins left 308 spacing markers against
# the pin wires, and with M3 and M5 closed as well the router found no access point on any pin (DRT-0073).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_west [expr {[$die xMax] - round(0.12 * $dbu)}]

foreach name {M2 M3 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $strip_west [$die yMin] [$die xMax] [$die yMax]
}
puts "East edge strip: M2, M3, M5 to M7 and the cut layers closed within 0.12 um of the edge"
